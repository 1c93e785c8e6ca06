Mutants
=======

The first mutant runs (``signoff run --only lock,design,bench,mutants``) failed before any mutant
was drawn, because the RTL as Yosys reads it did not pass the bench. Two causes:

* A variable part-select on the left of an assignment (``port_mtu[14*port +: 14] <= ...``) is
  rewritten by Yosys into a select with a negative base, which Verilator reads differently, so
  every register of ports 1 to 3 kept its reset value and the headroom engine read an MTU of 0.
  The port registers are now written through constant part-selects in a loop.
* The bench judged ``reg_ack`` falling while a register reset was clearing it. The check now
  leaves that case to the reset checks.

With both fixed, the draw gave:

==========  =========================  =========================
level       all modules (85% needed)   control logic (70%)
==========  =========================  =========================
uster_part  24 of 30 (80%)             passed
uster_top   19 of 30 (63%)             13 of 20 (65%)
==========  =========================  =========================

At the top the mutants fall in one partition instance each, and the bench drives some scenarios
on a few partitions only, so a mutant in partition 5 or 7 often goes unseen. Survivors at the
partition level are a prescaler swap between ports 0 and 2, the latched bound's headroom above
2^17 bytes, DWRR refill arithmetic, and a clock gate's test enable stuck at 1, which only changes
SRAM clock power. The top run took 23 minutes on 7 cores, the partition run 8 minutes on 4.

The bench then gained checks that cover every partition (headroom, refresh intervals at every
speed, register read-back across all queue indices, ETS shares, a second arrival right behind an
XOFF, a latched bound above 2^17 bytes, prescalers after a core reset). One of them, the pairing
of refresh requests after a core reset, failed on the netlist that the mutant check reads but not
on the RTL: a request in the last cycle of its 400-cycle window had its partner one cycle later.
The check now leaves out requests at the window's edges. mutants-3:

==========  =========================  =========================
level       all modules (85% needed)   control logic (70%)
==========  =========================  =========================
uster_part  27 of 30 (90%)             16 of 20 (80%)
uster_top   29 of 30 (97%)             18 of 20 (90%)
==========  =========================  =========================

Survivors left: at the partition, the SRAM read clock gate's test enable stuck at 1 (clock power
only), a DWRR refill round count that the round robin corrects within one frame (inside the
interface's share tolerance), and a stale-queue bound write; at the top, a partition's
``arr_ready`` stuck at 1 (the top registers its own ``arr_ready`` under the same reset), a
scan-select term of the bound forwarding and a headroom step counter bit whose sequence still
ends on the same state.

Survivors of mutants-4
----------------------

The draw on the RTL of 62f771e left five survivors at each level. Each was applied by hand to a
copy of the RTL, and the bench gained a check for every one that changes what the ports show.

=====  ==========  ==================================================  ==============================
level  number      change                                              caught by
=====  ==========  ==================================================  ==============================
part   99          lost reset of ``result_headroom`` (port 2)          ``PORT_HEADROOM`` of ports 2
                                                                       and 3 read right after a core
                                                                       reset (reset_core)
part   105         ``part_headroom`` state resets to ``PREPARE``       the same read, which finds the
                                                                       remainder of the last division
part   103         a counter write cancels the scan step of every      every lossless queue requests
                   other queue                                         XOFF within 56 cycles of a
                                                                       threshold fall beside a counter
                                                                       write (lossless)
top    25          partition 6 ``arr_ready`` stuck at 1                ``arr_ready`` rises exactly 7
                                                                       cycles after ``rst_n`` in every
                                                                       partition (every run)
top    90          the scan's bound taken by the arrival in B for      a queue at its bound drops 400
                   any queue                                           arrivals while the scan sets
                                                                       XOFF on eight others (lossless)
top    99          XOFF and bound set by a lossless arrival under      no XOFF request for one
                   its limit                                           descriptor under a high
                                                                       threshold (lossless)
=====  ==========  ==================================================  ==============================

The scan check is judged against the Specification's scan of 32 cycles, which a dropped step
doubles. The correct design requests the last XOFF 45 or 46 cycles after the jumbo frames that
take the pool, and the mutant misses the bound in seven of the eight partitions tried.

Four survivors change nothing that a port shows, so they are listed rather than tested:

* Partition 7, the SE pin of SRAM 4's read clock gate stuck at 1. The macro clock then runs in
  every cycle, but the macro reads only with ``ren_in`` high, which is the gate's own enable, so
  the read data and everything behind it are unchanged. Only clock power differs.
* Partition 22, class 4's refill count of 7 taken as 5 in the compare for 6 refills. When every
  weighted class needs 6 or more, the refill adds 64 quanta instead of 128 and may serve class 4
  first. This changes the order of service, which the Interface leaves free, and not the shares.
  With weight 1 against weights 1 to 3 and frames of 64 to 9,216 bytes, the byte shares of both
  designs agreed to 0.1% over 6,000 cycles, and the worst excess over the share bound on short
  intervals was the same.
* Top 0, bit 2 of ``~kept`` inverted in lane 3 of ``top_release``. It misplaces a release only
  when a commit meets two entries kept in the FIFO. Two entries follow one cycle of ``rel_ready``
  low, and the south edge stops within three cycles, so a second low cycle would be needed within
  them. ``rel_ready`` falls for one cycle per register write, and writes are about 60 cycles apart.
  A probe on a copy of the RTL never saw the case in any run after reset.
* Top 103, bit 1 of ``step`` inverted in ``step + 3'd1``. The multiply then counts 0, 3, 2, 1, 4,
  7, 6, which is seven steps and ends on 6 as before, and the multiply does not read ``step``.

mutants-5 (``signoff run --only lock,design,bench,mutants`` on the bench of 562b3c2) catches every
partition mutant of the draw but the clock gate's SE pin and the refill count, 28 of 30 (1 more
proved equivalent) and 20 of 20 in control logic. At the top it catches 29 of 30 (1 more proved
equivalent) and 19 of 20 in control logic; the survivors are the release slot bit and the
headroom step counter bit, both listed above.
