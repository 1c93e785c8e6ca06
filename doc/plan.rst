Specification
=============

Design
------

uster-ets is the priority flow control (802.1Qbb) and enhanced transmission selection (802.1Qaz)
scheduler of one pipe of a 64-port 100GbE switch. The chip has two pipes and carries two of these
blocks. One block serves the 32 ports of its pipe in eight identical partitions of four ports.
It is built in ASAP7 at 850 MHz as two levels. The partition ``uster_part`` is hardened once and
placed eight times, and the top ``uster_top`` holds the eight partitions, the dequeue path, the
commit and release return, the shared pool and the register port. What is seen at the ports and
registers is specified in the Interface document.

An arrival is a 64-bit descriptor for one port and priority. It is registered at the top's west
edge and passed to the partition that owns the port. The partition admits it against the byte
counter of that port and priority or drops it, and reports every drop back through the west
edge. An admitted descriptor is written into the SRAM of its priority at the tail of its queue.
The ETS scheduler of the port later selects the queue and reads the descriptor into the
partition's output FIFO. The top takes it into an intake stage beside the partition and passes it
to a skid buffer at the south edge, where the dequeue is committed when the MAC takes it. The top
then returns a release (port, priority, length) to the same partition, which subtracts the length
from the counter and the shared part from its shared usage. The top sums the usages of the eight
partitions and broadcasts a dynamic threshold back to all of them. A lossless priority whose
counter or queue reaches its XOFF point sends a PFC request through the east edge. A PFC record
received through the east edge sets pause deadlines that hold the paused priorities of the port
out of the schedule.

Each partition takes one arrival and issues one dequeue per cycle, 850 M descriptors/s, against
595 Mpps for four ports of 64-byte frames.

Units
-----

Partition units:

=================  ==============================================================================
unit               function
=================  ==============================================================================
``part_admit``     32 byte counters, guaranteed limits, queue counts, XOFF states and latched
                   bounds in flip-flops, admission, shared usage and the XOFF scan
``part_headroom``  byte headroom ``H`` and descriptor XOFF point ``D`` per port, computed by one
                   sequential multiply and divide engine after reset and after a register write
``part_pfc_gen``   PFC requests on a change of XOFF state, and their refresh
``part_pfc_rx``    the per-port quantum prescalers and quantum counts, and 32 pause deadlines
``part_queue``     eight ``part_sram_128x64`` wrappers (one per priority, 32 descriptors per port),
                   head and tail per queue and the not-empty flags
``part_ets``       per-port time slots, strict priority and DWRR selection, transmit shapers,
                   output FIFO
``part_regs``      configuration and status registers on the partition's register bus
=================  ==============================================================================

Top units:

====================  ===========================================================================
unit                  function
====================  ===========================================================================
``top_arrival_edge``  west-edge registers for arrivals, ``arr_ready`` and drop reports
``top_dequeue_edge``  per partition a ``top_intake`` stage beside the partition, a ``top_skid``
                      stage at the south edge and the commit register
``top_release``       one release FIFO per partition (``RELEASE_FIFO_DEPTH``, 4, range 2 to 8)
                      and the count of descriptors that hold its slots
``top_pool``          input register, two adder stages and the threshold register, which
                      broadcasts ``T``
``top_pfc_edge``      east-edge registers for PFC records in and PFC requests out
``top_reg_bridge``    four-phase register port on ``mgmt_clk``, crossing into ``clk``, address
                      decode, the partitions' register bus and the top's own registers
``top_reset``         reset synchronizers and the registered reset tree
====================  ===========================================================================

``lib_sync2`` (two-flop synchronizer), ``lib_reset_sync`` (reset synchronizer) and
``lib_clock_gate`` (the ``ICGx1`` of an SRAM clock) are shared by both levels. ``lib_reset_stage``
(one register that samples a reset view before the register bridge uses it as logic) is used at
the top only. Synthesis treats the synchronizers and the reset stages as the only flip-flops
without scan.

Admission pipeline
------------------

=====  ==================  =======================================================================
stage  registers           work
=====  ==================  =======================================================================
A0     ``a0_*``, ``r0_*``  pin registers for the arrival, the release and the threshold. Decode of
                           port and priority, the partition check and the read of ``G``
B      ``b_*``             select: ``C``, queue count, XOFF state and latched bound of the queue,
                           each with the updates of this cycle and the result of the arrival in A2
                           folded in, and the XOFF and XON points from ``G``, ``T`` and ``H``
A2     ``a2_*``            full-queue check, ``C + L`` against the limit or the latched bound,
                           write-back of ``C`` and the queue count, XOFF set and clear, latched
                           bound, shared-usage change
A3     ``enq_*``,          enqueue request and drop report, which are the partition's output
       ``arr_drop_*``      registers
A4     ``part_queue``      SRAM write at ``{port, tail}``, after which the tail moves and the
       write registers     queue counts as not empty
=====  ==================  =======================================================================

Back-to-back arrivals on one counter form the one-cycle loop. The arrival in B takes the
write-back of the arrival in A2 through a forwarding mux, so the loop runs from the A2 registers
through the sum and compares of A2 and the write-back select, then through the forwarding mux of B
back into A2. The XOFF and XON points do not depend on the previous arrival, so B computes them
and A2 finds them registered. The limit ``min(G + T, 2^24 - 1)`` is compared in A2 with ``T``
taken straight from its pin register.

Releases and register writes of ``C`` and ``G`` reach the queue state through one update stage,
one per cycle, a cycle after the release's pin register. A register write waits for a cycle
without a release, and the partition holds ``rel_ready`` low for the cycle after a write so that
such a cycle comes. The update is applied at the counter array in its own cycle. When it hits the
queue in B, B registers the updated value. When a release hits the queue in A2, A2 subtracts it in
the same sum as the length (``C + L - R``), and the write-back carries both. A counter write wins
over the write-back of an arrival in A2 on the same counter. Issues of the scheduler, which lower
the queue count, and the scan's writes of XOFF state and latched bound are forwarded into B the
same way. The tail lives in ``part_queue``, which gives a second enqueue to one queue the next
slot when it follows right behind the first. The outcomes are those of Interface, Requests that
meet.

In one cycle at most two counters change, the arrival's and the update stage's. For each, the old
and the new ``max(0, C - G)`` are registered, and the usage total adds the two new and subtracts
the two old values one cycle later. When both hit one counter, the arrival's term carries the
combined change. The total has 29 bits, because 32 counters of 24 bits can exceed ``2^24``, and a
saturated copy registered beside it drives ``pool_usage``. Both follow the counters by one cycle.
An assertion in the RTL compares the total with the sum over the counters in every cycle of every
simulation.

The latched bound of a lossless queue (Interface, Admission bound) is taken in the cycle that sets
XOFF, by A2 or by the scan, and stays in use until XOFF clears. The scan evaluates the XOFF and XON
rules for one queue per cycle. It selects a queue and registers its ``C``, ``G``, queue count and
XOFF state with the port's ``H`` and ``D``, then evaluates and writes in the next cycle. Every
queue is visited every 32 cycles, half the interval allowed by Interface, XOFF and XON. A register
read of a queue register borrows the select for one cycle and is evaluated like a scan step, so
each such read delays the rotation by one cycle. A step is dropped only when an admission, a
counter write or the step before changed its queue between its read and its write. Issues and
releases only lower the count and the counter, so a step that meets them still judges the state
of its select cycle. Dropping on them would starve a draining queue, because its issues and
releases recur with the four-cycle port slot, which the 32-cycle scan keeps in phase. An admission
to the same queue in the write cycle takes precedence over the scan.

Scheduler pipeline
------------------

The four ports are served in time slots, port ``cycle mod 4``. The decision for a slot is made in
the three cycles before it (D1 to D3). The deficits, round-robin pointers and shaper credits of the
four ports rotate through four registers with the slot, so each stage reads a fixed entry and needs
no port select.

=====  ==========================================================================================
stage  work
=====  ==========================================================================================
D1     eligibility (queue not empty, not paused), class membership, strict and ETS candidates,
       deficit tests and the number of refills each class needs
D2     the highest strict class, or else the DWRR choice, prepared twice: with the class served
       in the port's previous slot still positive, and with it dropped out
D3     the length read for that previous issue picks one of the two choices, refill amounts, final
       class and priority into the decision register
S0     issue if the shaper credit is not negative and an output FIFO entry is free, read request,
       head moved
S1     SRAM read enable and address registers
S2     SRAM read
S3     read word register of the macro's pair and select, deficit and shaper charges from the
       length read
out    output register driving ``deq_valid`` and ``deq_desc``, or the three-entry buffer behind it
=====  ==========================================================================================

D1 of a slot runs in the cycle after the port's previous S0, before the length of that issue is
known. Its refill tests therefore charge the served class the longest frame (9,216 bytes), and D3,
which meets S3 of the previous issue, settles the choice with the real length. The charges land
before the port's next D1 reads the state.

When no eligible ETS class has a positive deficit, D3 refills all of them in one step by the same
power-of-two multiple of their quanta, ``2^k`` x ``PORT_ETS_BW`` x 128 bytes with ``k`` from 0 to
7. ``k`` is the smallest that makes some class positive, as estimated in D1 from the bit lengths
of deficit and quantum. The estimate can overshoot the exact number of single refills up to four
times, which lengthens that round for every class alike and keeps the shares. Classes with no
eligible priority and classes of weight 0 are set to zero.

A shaper credit (signed, 8 fraction bits) circulates with the deficits. Once every four cycles,
ahead of the port's slot, it adds four times ``PORT_SHAPER_RATE`` and is capped at the port's MTU.
The charge of the length plus 20 bytes is taken in S3, before the port's next slot. Seen at the
slots this is the per-cycle rule of Interface, Transmit shaper. A rate of 0 holds the credit at
zero.

S0 issues only against a free entry of the four-entry output FIFO, which counts the descriptors in
S1, S2 and S3, in the output register and in the buffer. An entry is reserved at S0 and freed when
its descriptor leaves the output register, a loop of four cycles, so four entries sustain one issue
per cycle. A queue counts as not empty only after A4 has written the SRAM, so an enqueue and a
dequeue never meet on one address.

Dequeue path
~~~~~~~~~~~~

The partition registers ``deq_ready`` at its pin. It hands a descriptor over in cycle ``t`` when
``deq_valid`` is high in ``t`` and ``deq_ready`` was high in ``t - 1``, and the top must take it.
Every partition has the same path at the top:

* ``top_intake``, three entries, beside the partition. Its ready rises only while it can take a
  word in this cycle and another in the next with nothing leaving, which takes three entries at one
  word per cycle.
* ``top_skid``, a two-entry skid buffer at the south edge that drives ``deq_valid`` and
  ``deq_desc``. Its ready comes from a flip-flop and falls when its second entry fills or when the
  release FIFO's slots are all held.

At one dequeue per cycle a descriptor takes 6 cycles from S0 to its commit at the top's pins (S1,
S2, S3, output register, intake, south-edge register). For the middle and north rows the path from
the intake to the south edge crosses one or two partition rows within one cycle.

Release FIFO
~~~~~~~~~~~~

The commit register takes port, priority and length of every descriptor that the MAC takes, and
``top_release`` queues them per partition in front of ``rel_ready``. The MAC may commit what the
south-edge stage holds even while ``rel_ready`` is low, so every descriptor in the south-edge
stage, the commit register or the FIFO holds one slot, and the south-edge stage stops taking
descriptors once all slots would be held. At one dequeue per cycle a descriptor holds its slot for
three cycles, and the stop reaches the stage through its registered ready one cycle late, so the
dequeue rate depends on the depth:

=======  ==================  =========  ============
depth    dequeues per cycle  top cells  top area um2
=======  ==================  =========  ============
2        0.5                 15,905     2,552
3        0.75                16,544     2,640
4        1                   17,105     2,725
8        1                   19,419     3,067
=======  ==================  =========  ============

Cells and area are from trial synthesis of the top with the partitions as black boxes. The depth is
4, the smallest at full rate. That the depth changes area and not rates holds only from depth 4 in
this implementation, which is a known weakness. A depth of 2 or 3 loses nothing but cuts the dequeue
rate to 0.5 or 0.75 of one per cycle. A release lands in its counter 5 cycles after its commit at
the top's pins (commit register, FIFO, partition pin register, update stage, counter).

Headroom and descriptor XOFF point
----------------------------------

The engine in ``part_headroom`` serves one port at a time in 15 cycles: one to load
``2 * MTU + 1024`` and the operands, seven of shift and add for ``CABLE * K`` over the bits of
``K``, one to take ``H`` and add ``MTU - 1`` for the ceiling, and six steps of restoring division
for ``ceil(H / MTU)``, the last of which writes ``H``, ``D`` and the ``D = 0`` flag. The quotient
has six bits, and a quotient beyond 63 gives all ones, so ``D`` is zero as it must be. After
a reset the four ports finish 62 cycles after the partition leaves reset, within the limit of
Interface, Headroom. A write is served after the ports already pending.

``D`` is zero when ``F`` reaches 32, that is when ``H`` exceeds ``30 * MTU``. Solving the headroom
formula for the cable gives the longest cable that keeps ``D >= 1`` as
``floor((28 * MTU - 1024) / K)``. ``PORT_CABLE`` has 12 bits, so cables end at 4,095 m.

==========  =====  ===========  ==========  ===================  ==========
speed       ``K``  MTU 1500,    MTU 1500,   MTU 9216,            MTU 9216,
                   longest      ``D = 0``   longest              ``D = 0``
                   lossless     from        lossless             from
==========  =====  ===========  ==========  ===================  ==========
10 Gb/s     13     3,152 m      3,153 m     4,095 m (``D`` 23)   never
25 Gb/s     32     1,280 m      1,281 m     4,095 m (``D`` 14)   never
50 Gb/s     63     650 m        651 m       4,079 m              4,080 m
100 Gb/s    125    327 m        328 m       2,056 m              2,057 m
==========  =====  ===========  ==========  ===================  ==========

For example, a 100 Gb/s port at MTU 1500 with 100 m of cable has ``H`` = 16,524 bytes,
``F`` = 13 and ``D`` = 19. Beyond the lengths in the table the port is flagged in
``HEADROOM_STATUS``. Frames shorter than the MTU can still fill 32 descriptors within the headroom
time, which is a limit of the queue depth and is counted as a full-queue drop.

Shared pool and threshold
-------------------------

``top_pool`` sits at the channel crossing between P0, P1, P3 and P4. It registers the eight
``pool_usage`` values and adds them in two register stages, two sums of four and then the 27-bit
usage ``U``. The free pool, the scale by ``POOL_ALPHA`` and the saturation into ``T`` (Interface,
Shared pool) are computed in front of one register, which is also the broadcast register and
drives ``pool_threshold`` of all eight partitions. ``POOL_SIZE`` and ``POOL_ALPHA`` are registered
beside it.

Headroom bytes of a lossless queue are counted in the shared usage like any other bytes.
Software therefore sets ``POOL_SIZE`` to the buffer less the headroom reserve of the lossless
queues, and the latched bound of Interface, Admission bound keeps a paused queue's headroom
available when the threshold falls.

PFC generation and reception
----------------------------

``part_pfc_gen`` compares each port's XOFF state with that of the previous cycle and marks the
port pending on a difference. A round-robin arbiter over the four ports grants one pending port per
cycle, and the request carries the port's state at the grant, so the changes up to then are
merged into it. While any priority of a port is XOFF, a count of the port's quanta since its last
request makes it pending again at ``PORT_REFRESH``. With the reset values the refresh comes at half
the pause time, well before the pause expires at the link partner.

``part_pfc_rx`` registers the record at its pin. Each port has a prescaler, a 16-bit accumulator
that adds the ``INC`` of its speed code every cycle and gives a quantum tick on each carry, and a
16-bit count of those ticks. The same ticks time the refresh of ``part_pfc_gen``. A record stores
for each enabled priority a 16-bit deadline, the port's count plus the pause time, and sets the
priority's paused flag unless the time is zero. The flag clears when the count reaches the
deadline, exactly the given number of quanta later. The 32 paused flags are registers and feed D1
directly.

Register bridge
---------------

The register side accepts a request when it is idle, ``reg_req`` is high and the core side's busy
and done flags are both seen low. It copies ``reg_we``, ``reg_addr`` and ``reg_wdata`` into held
registers and raises a request flag, which reaches ``clk`` through ``lib_sync2``. The core side
copies the held registers into its command registers, raises busy, executes the access and raises
done with the read data in a register. Busy and done return through ``lib_sync2``. When done is
seen, the register side takes the read data, raises ``reg_ack`` and drops the request. The core
side then drops busy and done, and the register side drops ``reg_ack`` when ``reg_req`` falls. A
transfer takes about 7 ``mgmt_clk`` cycles.

The core side answers the top registers itself. The partition bus has two register stages each way
between the core side and the partitions, with ``cfg_valid`` and ``cfg_ack`` per partition and
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` shared. The partition raises ``cfg_ack`` 3 cycles after
``cfg_valid``, after its pin registers, the decode and read select, and the acknowledge and
read-data registers. Queue registers (``COUNTER``, ``GUARANTEED``, ``QUEUE_DEPTH``) are read through
the scan's select in ``part_admit``. The core side issues to a partition only while that partition's
``arr_ready``, seen through two registers, is high, because a partition still in reset would miss
``cfg_valid``.

The flags, ``reg_ack``, the handshake states, the bus's valid and acknowledge registers and the
top's ``POOL_SIZE`` and ``POOL_ALPHA`` have a reset. The held, command and read-data registers have
none, so a reset of one side never changes data that the other side is sampling.

* Each reset view passes one ``lib_reset_stage`` register on the clock of the side that uses it
  before it steers any logic, because the views fall asynchronously and would otherwise steer the
  handshake's flip-flops into different cases within one edge. The stages are synchronizer
  flip-flops and are left out of the scan chains. A register reset therefore drops the request and
  ``reg_ack`` at the second ``mgmt_clk`` edge after ``mgmt_rst_n`` falls. A request that stays high
  through the reset from the wait state is not executed again, because the register side first
  waits for ``reg_req`` to fall. The core side finishes a transfer that it has seen, and a new
  request is accepted only once busy and done are seen low, so a write that meets a register reset
  is applied once or not at all.
* A core reset clears the core side. The register side has its own view of the core reset, from a
  ``lib_reset_sync`` on ``mgmt_clk``, and finishes no transfer while the staged view is low, which
  is from the second ``mgmt_clk`` edge after ``rst_n`` falls until the core reset has ended. Its
  request is still high, so the core side executes the transfer from the held registers after the
  reset. A write is applied after the reset (again, if it was applied before), and a read returns
  data taken after the reset.
* The core side has its own view of the register reset, from a ``lib_reset_sync`` on ``clk``,
  and starts no transfer while the staged view is low. Transfers that it has already started
  still finish. Without this, when both resets overlap, the core side could leave a minimum core
  reset while the register side still held its request, and apply the write after both resets
  without ``reg_ack``. The request is dropped at most 3 ``mgmt_clk`` edges (30 ns) after
  ``mgmt_rst_n`` falls and is seen low on ``clk`` 2.35 ns later. The view rises no earlier than the
  third ``clk`` edge after ``mgmt_rst_n`` rises, so a 40 ns register reset leaves at least 10 ns
  between the two.

Clocks and modes
----------------

==========  ============  ==============  ===========  ==========================================
mode        ``clk``       ``mgmt_clk``    ``scan_en``  use
==========  ============  ==============  ===========  ==========================================
func        1.176 ns      10 ns           0            operation, 850 MHz and 100 MHz
shift       10 ns         10 ns           1            scan shift at 100 MHz on both clocks
==========  ============  ==============  ===========  ==========================================

Both modes are timed at every level with 35 ps of setup uncertainty and 5 ps of hold uncertainty,
5% OCV, setup at SS (0.63 V, 100 C) and hold at SS and FF. The maximum transition is 150 ps on
data nets and 80 ps on clock nets. ``scan_en`` is fixed by case analysis in each mode. The
partition has only ``clk``.

``clk`` and ``mgmt_clk`` are asynchronous. The crossings are the request flag into ``clk``, the
busy and done flags into ``mgmt_clk``, each through ``lib_sync2``, and ``rst_n`` into
``mgmt_clk`` through ``lib_reset_sync``. The held registers are sampled only after the flag that
follows them has passed the two synchronizer flops. The paths between the two clocks are bounded
to one ``clk`` period of wire delay and have no hold check.

The partition's clock pin sits in the middle of its south edge. The top's ``clk`` port sits on the
south edge, about 200 um from the west edge, between the dequeue pins of the first and second
partition columns. Its tree runs in the channels to the eight partition clock pins and the top's
flops, balanced against each partition's insertion delay as given by its abstract. ``mgmt_clk`` has a
small tree in the bridge area on the north edge, and its port sits among the register port's pins
above the middle of the bridge's registers, at about x 202 um. Both trees are built to meet 80 ps at the slow
corner. Within each level the skew between register clock pins is held to 60 ps. The
partition's insertion delay is about 260 ps at SS (make-part-2: 240.6 ps mean and 257.6 ps at
most at SS, 147.7 ps at most at FF, with 43.4 ps of skew; three delay buffers at the root of its
register tree, about 60 ps, balance it with the trees behind the 139 clock gates, which the
builder puts on a tree of their own). The top's cannot be less than the trunk to the
farthest partition pin plus that pin's lead, about 0.3 ps/um x 370 um + 240 ps = 350 ps, before
the root, the sub-roots and the drops, so it is about 500 ps at SS (derived below). Its 5% OCV,
about 25 ps on a clock path that a port path does not share with the reference register, is
taken from the port budgets (see Timing budgets). Clock gating uses ``ICGx1`` cells inserted by
Yosys ``clockgate``, with their test enable tied to ``scan_en``, and the two ``ICGx1`` cells of
each SRAM wrapper.

As built at the top (flow/tree_trunk.tcl): the top's registers on ``clk`` are split into about
28 clusters along the channel and margin edges, and each cluster has a tap fed from a root
buffer at the clock port (through four sub-roots) by a chain of its own that runs along the
channels with a buffer every 70 um. The tree builder builds only the trees below the taps and
below the clock gates. Pad buffers at each tap, set from measured arrivals in rounds, bring
every cluster's mean arrival to one target. The 74 clock gates (sized to ``ICGx4``) and the
eight partition clock pins are taken off the clock net and hang on the trunk by drops with pads
of their own: a gate at the arrival that brings its bank to the free registers' mean, a
partition pin at that mean less the clock tree path of its timing view. Gates within 12 um of each
other share one drop, tuned to their mean miss, since side by side gates with a chain each made
piles of pads (4 chains of 9 buffers at (503, 122) um, 9 of 18 in the south margin). Partition 0's pin lies
590 um of channel from the port and cannot come early enough even from the root, so the whole
tree is set later by its miss: the insertion delay at SS is about 560 ps, above the 350 ps set
above, while the port registers came within -28 and +64 ps of their mean at the tree stage
(runs/top-clock-trials.rst).

The partition pins set the whole tree, because each must lead the top's registers by its view's
clock tree path (about 240 ps at SS), so the port goes where its distance to the farthest
partition pin is least. The pins lie 82.5 um from each partition's west edge on its south edge,
at x = 97.6, 270.9 and 444.1 um and y = 15.1, 127.4 and 239.8 um. Along the channels the
distance from a port at (x, 0) on the south edge is the sum of ``|x - pin x|`` and the pin's y for the pins of the first
and third columns. The second column's pins need a detour to the channel that ends at
x = 188 um, which adds 2 (x - 188) um where the port lies east of that channel and the pin is not
in the south row (partition 7 is then 336 um away from x = 202 um). The largest distance is least at x = 215 um,
where partitions 5 and 6 are both 357 um away, against 590 um from the former port on the north
edge (345.7 um) to partition 0. The top's own farthest registers, at the top of the west and east margins, are about
560 um away, and need no lead. At about 0.3 ps per um of buffered chain at SS, the 220 um saved
is worth about 70 ps of insertion delay. The port sits between the first and second columns'
dequeue pins, at about 202 um and 370 um from partition 5's pin, which costs 13 um (about 4 ps)
against the best place. Long leaf nets of gated banks split across a partition get a
buffer at each end of a wire over it.

Sign-off holds register clock pins to 60 ps at TT, and on the top's wires the TT slew comes
within a few picoseconds of the SS one, so the leaf wires must stay short. After the builder, a
clock net whose loads reach more than 30 um from their centre is split in two along its longer
side, the second half driven by a twin of its driver on the same input net (no level is added,
and a clock gate's output net is left whole), and a leaf buffer more than 10 um from its
registers' centre is moved there. A gated bank that lies along a margin and its channel
otherwise gets its leaf buffers at the builder's H-tree points in the channel, up to 55 um from
the registers. On the global route this keeps every clock pin at or under 62.0 ps at SS and
55.5 ps at TT (trial leaf3, runs/top-route.rst).

The top's first global route takes the clock nets alone and then routes the signals around them
incrementally (flow/global_route_top.tcl): routed together, about 30 of the trunk's nets went
far round the busiest horizontal channel, over the partitions, and the tree lost its balance on
the routed parasitics (runs/top-route.rst, top-route-3). A clock driver whose sinks then come
within 4 ps of the 80 ps limit is taken one size up, in up to two rounds. The stage's estimates
take the kit's layer RC scaled to the top's own extraction: on make-signoff-1's routed top the
extracted capacitance of a net's wires was a median 1.22 times the kit's on M4 and 1.31 times on
M6, and the resistance 1.21 and 1.23 times, so a net that the stage repaired to 100 ps came out
well over it (runs/top-route.rst).

What the routed layout then misses, on its extracted parasitics, is meant for an ECO on the
routed database (flow/eco.tcl): clock drivers sized up or split, data slew, setup and hold
repaired with the layout's cells locked, and only the changed nets routed again. It does not yet
route: twenty new cells route again, but with the hundreds that hold repair puts at the
channels' edge registers the router's first pass breaks the wires of nets it was meant to keep
(runs/top-eco.rst), so the stage stands outside the chain to the final stage.

Ahead of the final stage at both levels, a threshold-voltage ECO (flow/vt_eco.tcl, with
flow/vt_apply.tcl) swaps cells on the extracted routed layout for their twins of another
flavour, which share their layout, so the routing stands: setup and data slew one flavour faster
under a hold guard, hold one flavour slower under a setup guard, a clock gate faster where its
enable misses setup, and launching clock buffers slower where a hold miss has no data cell left
to slow. It met setup at both levels (partition -40.3 to +3.4 ps, top -57.9 to +1.7 ps at
sign-off) and took the top's hold at FF from -39.6 to -24.6 ps (runs/vt-eco.rst). It adds no
cell.

At the top a hold ECO stage (flow/hold_eco.tcl) follows, in two rounds, each on a fresh
extraction of the route before it. A port register more than 45 ps after the mean clock arrival
at SS takes its clock from the input of its leaf buffer, a net with a load over 120 ps gets a
buffer, the endpoints under the 8 ps hold margin get hold buffers, and only the changed nets are
routed again. The repair can take an endpoint as met that the extraction reads under the
margin, so in the second round each endpoint still under the margin on the extraction first gets
one hold buffer in front of its data pin.

Resets
------

``rst_n`` reaches two reset synchronizers, one on ``clk`` for the core and one on ``mgmt_clk`` that
gives the bridge's register side its view of the core reset. ``mgmt_rst_n`` likewise reaches one on
``mgmt_clk`` and one on ``clk`` for the bridge's core side. Each asserts asynchronously and releases
on the second edge. In the core domain the flip-flops that need a reset have a synchronous one,
because ASAP7 scan flip-flops have no asynchronous one. ``top_reset`` drives a hub register and from
it one leaf register for each partition, each dequeue lane, the west and east edges and the bridge,
and each partition registers ``rst_n`` at its pin. The 20 leaf registers have equal inputs, and
synthesis merged them into one register that drove every reset load of the die through 20 buffer
stages (-36 ps at SS at global route in bv-1), so each leaf is marked keep in the RTL and the
synthesis script keeps such registers apart. The top's edge flip-flops are cleared at the third
``clk`` edge after ``rst_n`` falls, or at the fourth when the hub misses the first, and the
partitions one edge later. What each reset does at the ports is in Interface, Resets, and the
bridge's part is under Register bridge.

The minimum lengths are upper bounds, found by adding the depths that a reset must pass or clear
as if none of them overlapped.

==================================================================  =============
core reset                                                          ``clk`` edges
==================================================================  =============
reset synchronizer                                                  2
two stages of ``top_reset`` and the partition's pin register        3
synchronous reset at the destination flip-flop                      1
done flag held low on the ``clk`` side long enough for the          9
``mgmt_clk`` synchronizer to sample it low at least once
(10 ns / 1.176 ns, rounded up)
total                                                               15
==================================================================  =============

The specified 16 ``clk`` cycles cover this with one to spare. In shift mode, with ``clk`` at
10 ns, the same 16 cycles are far longer than any of these depths.

==================================================================  ==================
register reset                                                      ``mgmt_clk`` edges
==================================================================  ==================
reset synchronizer                                                  2
handshake state, request flag and ``reg_ack``                       1
request held low for one ``mgmt_clk`` period, which covers the two  1
``clk`` synchronizer flops (2.35 ns)
total                                                               4
==================================================================  ==================

The bridge's reset stages are not counted. Each delays both the fall and the rise of its reset
view by one edge, so it lengthens no part of the pulse that ``mgmt_rst_n`` must hold. The core
side's view of the register reset rises only after ``mgmt_rst_n`` has risen, so it adds nothing
either. The specified 4 ``mgmt_clk`` cycles cover the total. ``arr_ready`` rises 7 ``clk``
cycles after ``rst_n`` rises (synchronizer 2, hub and leaf 2, partition pin register 1, partition
``arr_ready`` register 1, west-edge register 1), within the bound of Interface, Resets.

Scan
----

Every flip-flop except those of the synchronizers is a scan flip-flop (``SDFHx1``, QN output
only, so the chains invert). The clock gates bypass on ``scan_en``. The chains are stitched by the
flow: at placement in a serpentine over 5 um bands (flow/scan.tcl), and at the top once more after
the clock tree (flow/scan_reorder.tcl), leaf net by leaf net, so that a shift path mostly joins
two flip-flops of one leaf. The top's chains keep their ports, clocks and lengths; the shift
paths between two leaf nets fell to 778, and the hold buffers of the tree stage from 8,870 to
5,653 (runs/top-route.rst).

============  =========  ============  =====================================================
level         chains     clock         length
============  =========  ============  =====================================================
partition     4 each     ``clk``       1,974 or 1,975 (7,897 scan flip-flops when placed)
top           3          ``clk``       balanced over the top's flip-flops on ``clk``
top           1          ``mgmt_clk``  the flip-flops of the bridge on the register side
============  =========  ============  =====================================================

There are 36 chains in all, each on its own ``scan_in`` and ``scan_out`` pin. A partition chain
of 1,975 cells shifts in about 19.8 us at 100 MHz.

Memories
--------

The block holds 64 instances of ``fakeregfile_128x64``, eight per partition, one per priority.
The address is ``{port[1:0], slot[4:0]}``, 32 descriptors for each of the four ports. The macro
has separate write and read clocks, both on ``clk``, and measures 8.36 x 33.6 um, with its
210 signal pins on M4 along its west edge at 0.144 um pitch. Only a typical Liberty exists, so
its timing is derated by 10% and every figure that rests on it is an estimate.
``part_sram_128x64`` is the only module that names the macro, and the project keeps a behavioural
model with the macro's real pins. The write mask is tied to all ones.

The wrapper gates ``wclk`` and ``rclk`` with their enables through ``ICGx1`` cells. The Liberty
gives 1.345 pJ for each clock edge, so a clock pin costs 2.69 pJ per cycle that it runs.

=================================================  =============  ===============================
per instance                                       power          source
=================================================  =============  ===============================
both clocks running freely at 850 MHz              4.57 mW        Liberty
gated, average at full load (one write and one     0.57 mW        Liberty, 8 macros share one
read per cycle in the partition)                                  write and one read per cycle
leakage                                            0.13 mW        Liberty
assumed for the IR analysis                        1.2 mW         target
=================================================  =============  ===============================

Without gating the eight macros would take 37 mW per partition in clock power alone. With gating
the whole partition's SRAM clock power is at most 4.57 mW at full load, however the traffic is
spread over the priorities. A workload on a single priority puts all of it into one macro, so that
macro takes about 4.7 mW against the 1.2 mW assumed, while the partition's total stays below
8 x 1.2 mW.

Latency budgets
---------------

The testbench checks these paths against the bounds of the Interface, counted in clock edges from
the event's cycle to the point where the requirement judges it. An arrival reaches A2 4 cycles
after its hand-over at the top's pins (west-edge register, A0, B, A2).

Threshold path, from the cycle of an admission in A2 to the A2 compare of every partition:

====  ========================================================  =========
edge  stage                                                     place
====  ========================================================  =========
1     old and new ``max(0, C - G)`` registers of the admission  partition
2     usage total and the ``pool_usage`` register               partition
3     input register of ``top_pool``                            top
4     first adder stage, two sums of four                       top
5     second adder stage, ``U``                                 top
6     threshold register, also the broadcast register           top
7     ``pool_threshold`` pin register                           partition
====  ========================================================  =========

The A2 compare after edge 7 uses the new threshold, 7 edges against the 8 allowed by Interface,
Shared pool. Since every arrival takes 4 cycles from the pins to A2, an admission counts in every
arrival handed over 7 or more cycles after it, at any partition. The XOFF and XON points of A2 are
computed in B and follow ``T`` one cycle later, and the scan reads ``T`` from the pin register.

A drop is decided in A2 and passes the partition's output register (A3) and the west-edge
register, so its report is at the top's pins 6 cycles after the hand-over, within the bound of
Interface, Arrivals.

An XOFF set in A2 is in the XOFF register at edge 5, marks its port pending at edge 6, is in the
partition's request register at edge 7 and at the top's pins after the east-edge register at
edge 8. When the three other ports of the partition are granted first it arrives at edge 11,
within the 16 of Interface, PFC generation. An XON allowed by a release waits at most for the
release to reach its counter (5 cycles after the commit), a scan visit (33 cycles) and at most 6
cycles to the pins, about 44 cycles against 16 + 64.

Pause path, from a PFC record at the top's pins in cycle 0 to the first issue that honours it:

====  ==========================================================  =========
edge  stage                                                       place
====  ==========================================================  =========
1     east-edge input register                                    top
2     ``pfc_rx`` pin register                                     partition
3     paused flag, deadline stored                                partition
4     D2 registers, the port's eligibility without the priority   partition
5     D3 registers                                                partition
6     decision register                                           partition
====  ==========================================================  =========

An issue in cycle 5 can still select the paused priority, and from cycle 6 on no issue does, 6
edges against the 8 allowed by Interface, PFC reception.

Descriptors of the paused priority that were issued before cycle 6 can still leave after the
record. The path from S0 to the pins holds at most 9 descriptors, the same for every partition:

=========================================================  =======
place                                                      at most
=========================================================  =======
output FIFO of the partition (S1 to S3, output register,   4
buffer)
``top_intake`` beside the partition                        3
``top_skid`` at the south edge                             2
total held                                                 9
=========================================================  =======

With ``deq_ready`` held low the path can be full of the paused priority. If ``deq_ready`` then
rises one or two cycles after the record, the partition hands a descriptor over in cycle 4 or 5,
the freed entry allows one more issue of the port before cycle 6, and 10 descriptors of the paused
priority leave after the record. This equals the limit of 10 in Interface, PFC reception, so the
bound has no margin, and any further entry on the dequeue path would break it. With ``deq_ready``
high a port issues at most once every four cycles, so at most 3 of its descriptors (issues of
cycles -5 to 5) leave after the record, the last 11 cycles after it, within the 24 allowed.

Timing budgets
--------------

=====================================  ==============  ==========================================
item                                   value           derivation
=====================================  ==============  ==========================================
clock period                           1.176 ns        850 MHz
setup uncertainty                      35 ps           target
on-chip variation                      5%              target, applied to launch, data and capture
register to register                   about 1.08 ns   (1,176 - 35) ps / 1.05
hold uncertainty                       5 ps            target (10 ps in Stepping B)
hold margin kept at FF                 15 ps           see Stepping B
=====================================  ==============  ==========================================

Port budgets at the top, as left inside the block from a cycle of 1.176 ns:

=============================  ========  ============  ==========================================
ports                          external  left inside   path inside
=============================  ========  ============  ==========================================
``arr_valid``, ``arr_desc``    500 ps    about 610 ps  pin to west-edge register
``arr_ready``, ``arr_drop_*``  500 ps    about 610 ps  west-edge register to pin
``deq_ready``                  590 ps    about 520 ps  pin to the south-edge stage and the commit
                                                       register
``deq_valid``, ``deq_desc``    590 ps    about 520 ps  south-edge register to pin
``pfc_rx_*``                   420 ps    about 690 ps  pin to east-edge register
``pfc_tx_*``                   530 ps    about 580 ps  east-edge register to pin
``reg_*`` (``mgmt_clk``)       4.0 ns    about 5.7 ns  pin to bridge register and back
=============================  ========  ============  ==========================================

The edge registers are placed in the margins next to their pins. Every cluster of the top's
tree is padded to one mean arrival, about 490 ps at SS, so an edge register's clock is as long as
any other's. A port's delay counts from the reference register that has the mean arrival, and
the capture or launch clock shares none of its path with that register's, so each budget above
also loses the 5% OCV of about 25 ps at SS, and the register's own offset from the mean, which
the port window at sign-off holds to 58.8 ps. An input's minimum delay of 0 leaves its hold check
the same OCV, about 29 ps at FF on a 290 ps tree, plus that offset, so every input path needs
about 35 ps of delay at FF between the pin and its register, in hold buffers where the wire does
not give it.

Every partition input is registered at its pin and every output comes from a flip-flop. The
partition is hardened with an input and output delay of 588 ps, half the period, on every port
except the clock. That leaves (1,176 - 588 - 35) ps / 1.05, about 530 ps, inside the partition
between a pin and its register. The top's side of a hop has the same 588 ps for the launching
register, at most about 450 um of wire buffered on M6 and M7 (under 250 ps, estimate) and the
repeaters. The threshold register and the bridge's register bus stage each drive all eight
partitions from one place, so their nets to the farthest partitions must fit this budget like any
other hop.

Floorplan
---------

Partition
~~~~~~~~~

The outline is sized from the cell area after the scan swap, with tap cells, plus the SRAMs, at
52% utilization and an aspect of 1.6:1 (wider than tall). All figures below are estimates until
the synthesized netlist gives the cell area.

===================================================================  ============
item                                                                 area (um2)
===================================================================  ============
standard cells before the scan swap (about 23,000 cells)             4,010
scan swap of about 5,000 flip-flops, ``DFFHQNx1`` (0.2916 um2) to    +365
``SDFHx1`` (0.3645 um2)
tap cells                                                            +70
standard cells after the swap                                        4,445
8 SRAMs at 8.36 x 33.6 um (280.9 um2)                                2,247
total                                                                6,692
core area at 52%                                                     12,870
===================================================================  ============

At 1.6:1 this gives 143.5 x 89.7 um, rounded to about 143 x 90 um on the site (0.054 um) and row
(0.27 um) grid. The netlist at RTL freeze had 6,050.5 um2 of cells and 52.4 um2 of taps, so the
core was set to 160.272 x 100.170 um at 52.0%, and placement repair raises the cells to about
6,950 um2, 57.3% of the core. That outline is now fixed in the settings: a later netlist changes
the starting utilization (52.6% for the netlist mapped without ABC's AIG rewriting), not the
outline. The top's floorplan takes
the partition's size from its abstract, while the figures of the top below still rest on the
estimate of 143 x 90 um.

The first estimate of about 23,000 cells a partition and 14,000 at the top, which the
specification's 198,000 placed cells for the pipe rests on, is short. Synthesis (the netlist of
commit 7a86806) gives each unit the flip-flops that its state needs, and about 4.3 other cells
for each flip-flop in the partition and 1.6 at the top, where most flip-flops are edge registers
that only drive wires:

==============================  ==========  ========================================================
unit                            flip-flops  state
==============================  ==========  ========================================================
``part_admit``                  3,267       32 counters, guaranteed limits and bounds of 24 bits,
                                            32 queue depths of 6 bits, 4 drop counters of 32
                                            bits, and the A0 to A2 stages
``part_ets``                    1,178       deficits, rounds and choices of 8 classes for 4
                                            ports, shaper credits, and the D1 to S3 stages
``part_pfc_rx``                 779         32 pause deadlines and 8 record deadlines of 16
                                            bits, prescalers of 4 ports
``part_queue``                  742         head and tail of 32 queues, 4 read registers of 64
                                            bits, write data and addresses
the other three units           303         ``part_headroom``, ``part_pfc_gen`` and ``part_regs``:
                                            results of 4 ports, refresh timers, configuration
port registers and glue         1,394       every partition pin registered
partition                       7,663       40,483 cells synthesized, about 51,000 placed
top                             6,614       17,105 cells synthesized (2,112 flip-flops in the
                                            dequeue lanes' skid buffers), about 50,000 placed
                                            with the tree and hold buffers
==============================  ==========  ========================================================

The pipe is therefore about 8 x 51,000 + 50,000 = 458,000 placed cells, 2.3 times the
specification's estimate. Nothing of the function is left out or padded to reach either figure.

The eight SRAMs form one row along the north edge, all in orientation R0 with their pins on the
west side. Each has a 5 um escape channel, free of standard cells, on its pin side and a 1 um
hard halo on the other sides. The channel gives 138 M3 tracks and 104 M5 tracks for the 210
signal pins, and M5 can also pass over the macro, which blocks only M1 to M4. The row is
8 x (5 + 8.36) = 107 um wide and starts at the west edge, so that SRAM 0's channel lies along
the edge and every other channel lies between two SRAMs. No logic then stands beside the pin
side of an SRAM. With the row centred, SRAM 0's channel bordered the west logic, where placement
put some of its read registers beside the row, and 12 of the 19 violations that the router left
on route-3d lay at that SRAM's lowest pins. The 53 um east of the row hold logic beside SRAM 7's
pinless side. The logic band
between the row and the south edge holds admission on the west and the scheduler on the east. It
has about 8,900 um2 for 4,445 um2 of cells, about 50% local utilization. Rows, taps (at most
30 um apart) and the halos are set by script from the macros found by query.

All partition pins are on the south edge, on M3 and M5, from west to east in the order of the
data flow: arrivals and drop reports, release and pool, register bus, clock, reset and scan, PFC,
then dequeues. Signals route on M1 to M5, which leaves M6 and M7 over the partition to the top.

Top
~~~

The top is an L of 3 x 3 partition sites with the northeast site left out as the notch, which
holds the pipe's time-sync and management block. All eight partitions are placed in R0, so their
pins face south.

==========  ============  ============  =========================
row         partitions    y origin      x origins
==========  ============  ============  =========================
south       P0, P1, P2    15.12         15.120, 188.352, 361.584
middle      P3, P4, P5    127.44        15.120, 188.352, 361.584
north       P6, P7        239.76        15.120, 188.352
==========  ============  ============  =========================

The sites follow the hardened partition's outline of 161.352 x 101.250 um. They step by
173.232 um and 112.32 um, the partition plus a 12 um channel rounded down to the grid of the rows
and the partitions' straps, so the channels are 11.88 um between columns and 11.07 um between
rows. With margins of 15 um on the west, south and east edges for the edge registers and 10 um on
the north edge, the die is 538.272 x 352.080 um. The notch starts in the middle of the column
channel west of the missing site and at the north row's south edge, at (355.6, 239.6) um, so it
measures 182.6 x 112.5 um, 10.8% of the box, and the L covers 168,978 um2. The row channel above
partition 5 keeps its whole width for the PFC pins' registers and wires. With the notch's south
edge in the middle of that channel, a strip 5.5 um high held them beside the notch's
obstruction, and every router violation of make-signoff-1 lay there (runs/top-route.rst). No cell, wire or grid shape may enter the notch, so it is covered by placement and routing
blockages on every layer.

P0 to P2 face their pins to the dequeue margin, P3 to P5 and P6 to P7 to the channels below
them. ``top_pool`` sits at the channel crossing between P0, P1, P3 and P4, and the register bridge
on the north edge above P6 and P7. Arrivals enter on the west edge, dequeues leave on the south
edge, PFC records and requests use the east edge below the notch, and ``mgmt_clk``, the resets,
register port and scan pins are on the north edge. ``clk`` is on the south edge (see Clocks and
modes).

Top cells are placed only in the channels and margins, about 33,000 um2, of which the top's
14,000 cells take about 2,700 um2 (estimate). Adjacent channels and margins are one partition
apart, so every top net crosses at most one partition between buffers, on M6 and M7. A crossing
spans about 155 um east to west and about 102 um south to north between channel buffers.

Pin counts
~~~~~~~~~~

Partition, from Interface, Partition ports:

==========  ======  =======  =====
edge        inputs  outputs  total
==========  ======  =======  =====
south       305     206      511
==========  ======  =======  =====

511 pins on a 143 um edge average 0.28 um apart, spread over M3 and M5 outside the supply straps.

Top, from Interface, Top ports:

=======================  ======  =======  =====  ============================================
edge                     inputs  outputs  total  ports
=======================  ======  =======  =====  ============================================
north                    90      69       159    ``mgmt_clk``, resets, register port, scan
west                     520     352      872    arrivals, ``arr_ready``, drop reports
south                    9       520      529    dequeues, ``clk``
east, below the notch    1,112   280      1,392  PFC records and requests
total                    1,731   1,221    2,952
=======================  ======  =======  =====  ============================================

The east edge is the densest, 1,392 pins on the 238 um below the notch, one per 0.171 um. Its
pins alternate between M4 and M6, so they stand 0.342 um apart on each. The west pins use M4 and M6, the north and south pins M5 and M7.

Power grid
----------

The partition grid has M1 and M2 rails on every row and M5 straps, which cross the SRAMs and join
their M4 supply stripes. The supply pins are the M5 straps. The top has the same grid in its
channels and margins, and M8 and M9 straps over the whole L except the notch, with via stacks
from M8 down onto the partitions' M5 straps.

The first IR run at the top (on the layout of signoff-top-6, with 1.6 um straps every 20 um on M8
and M9) read 4.2% on VSS and 4.0% on VDD, at the supplies of partitions 4 and 1. A partition
draws about 41 mA, and all of it passes through the M8 straps and the stacks above it. Grids
built again on that layout and run through sign-off's IR check gave these drops (the worse rail).
Built over routed wires, each of the denser grids lost 105 to 126 of its stack vias where a wire
was in the way, so these figures are a little pessimistic.

===================================================  ==========
M8 and M9 straps                                     IR drop
===================================================  ==========
M8 and M9 1.6 um every 20 um                         4.20%
M9 6 um every 20 um (VSS; over the deck's 2 um)      3.85%
M8 2 um every 8 um                                   2.00%
M8 2 um every 8 um, stacks limited to four cut rows  2.52%
M8 2 um every 8 um, M9 2 um every 10 um              1.73%
M8 2 um every 6 um, M9 2 um every 10 um              1.34%
M8 2 um every 8 um, six cut rows, M9 2 um every 10   2.26%
M8 0.6 um every 2.4 um, M9 2 um every 10 um          1.24%
M8 0.56 um every 2.0 um, M9 2 um every 10 um         1.17%
M8 0.3 um every 1.2 um, M9 2 um every 10 um          1.15%
M8 0.6 um every 4.8 um, M9 2 um every 10 um          1.74%
===================================================  ==========

A stack from M5 to M8 takes the M8 strap's width as the height of its M6 and M7 pads, and the
deck allows M6 at most 640 nm in that direction (M6.W.2, 843 markers on the routed top of
top-route-4). With 2 um straps every pad breaks that rule, and a stack cut down to six rows of
cuts, which keeps its pads at 454 nm, reads 2.26%. M8 is therefore drawn in narrow straps, 0.6 um
wide, whose stacks have pads 534 nm high. They carry as many cuts as the wide straps, spread over
more crossings, and none of their stacks was lost to a routed wire.

The pads also decide how much M6 the top's wires have over the partitions. The global router
closes M6 in every gcell row (0.57 um) that holds a pad, so with VDD and VSS straps every 2.4 um
about half of the rows are closed over every partition, and the router found room for the
east-west wires only in the channels and margins, where it took them far round (setup -243.4 ps
at the first global route of trial hb2). Thinner straps every 1.2 um did not help (trials grid1
and grid2), since the router closed as many rows. With the straps every 4.8 um half as many rows are closed, the first global route
meets setup (+23.8 ps, trial grid3), and the drop is 1.74%, within the top's 2%. M8 is drawn
0.6 um every 4.8 um and M9 at its widest, 2 um every 10 um. The bumps stay at 40 um along a row for each rail, and each feeds every strap of its rail
under its 16 um pad.

In the channels and margins the stacks from M5 to M8 carry only the top's own cells' current, and
they are held to three cut rows, whose M6 pads are 192 nm high and hold three M6 tracks instead of
eight. The router's last violations on the routed top lay against the taller pads in the cell
piles at the partitions' pins (make-signoff-3). Built again on a routed top, the grid with these
stacks reads 1.71% on VDD against 1.67% (run ir-r3), since each partition's current still comes
down its own stacks.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add.

======================  ======  ==============================================================
level                   limit   sources in the analysis
======================  ======  ==============================================================
partition               1%      its M5 supply pins
top                     2%      bumps at 40 um pitch, modelled as pad-sized sources on the M9
                                straps under each bump, not on every strap
both                    3%      per rail, VDD and VSS
======================  ======  ==============================================================

Both analyses assume 1.2 mW per SRAM. On the L the model places 88 VDD and 83 VSS bumps.

Power estimate
--------------

These figures are estimates at the typical corner, to be replaced by the first power run with the
activity of the workload run.

=======================  ===========  =================  ============  ==========
level                    logic        SRAMs              total         density
=======================  ===========  =================  ============  ==========
partition, 143 x 90 um   about 26 mW  about 14 mW        about 40 mW   3.1 W/mm2
top, L of 0.137 mm2      about 20 mW  in the partitions  about 340 mW  2.5 W/mm2
=======================  ===========  =================  ============  ==========

The SRAM figure is the 1.2 mW assumed per macro plus the 4.57 mW of gated clock power at full
load. The top's total includes the eight partitions. It draws about 0.49 A at the nominal 0.7 V,
about 12 mA per VDD bump.

Stepping B
----------

Stepping B is an ECO on each level's routed base database. It raises the hold uncertainty to
10 ps in every mode and tightens the data-net transition to 100 ps.

=====================================  ==========================================================
rule                                   value
=====================================  ==========================================================
frozen                                 clock tree, macros, pins and outlines
instances changed                      at most 3% per level, about 690 in a partition and 420 at
                                       the top
hold buffers                           under 8% of the standard-cell area per level, about
                                       360 um2 in a partition
setup                                  every target kept
proof                                  equivalent to the base netlist
=====================================  ==========================================================

The margin for it is built into the base from the first placement.

* Hold repair at the top uses the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the flow
  otherwise keeps out with the other weak cells. ``HB4xp67`` gives about 36 ps at FF in
  0.10 um2 against 15 ps in 0.073 um2 for ``BUFx2``, so the same hold repair takes about 40% less
  area. With ``BUFx2`` the top's hold buffers took 8.8% of its cell area after the tree stage, over
  the 8% that Stepping B allows with its own buffers included.

* Data nets are repaired to 100 ps, while the base sign-off constraint stays at 150 ps. A top
  net that crosses a partition can only be mended by resizing its driver, because no cell can be
  placed over a partition, and several hundred such spans are expected against the top's cap of
  about 420 instances.
* Every partition crossing is driven by a BUFx8-class repeater. A crossing of about 155 um on M6
  driven by a BUFx4 is estimated to end near 115 to 120 ps.
* 15 ps of hold margin is kept at the fast corner. Stepping B adds 5 ps of uncertainty and flat
  timing is expected to read a partition 4 to 6 ps worse than alone, so 11 ps is needed and
  4 ps remain.

The run table records for each level the nets between 100 and 150 ps and the endpoints with less
than 10 ps of hold slack, which are the work of Stepping B.

Status
------

RTL freeze: declared at commit 1a9c283. Its last change put a reset on ``part_headroom``'s
division step register, for the four-state reset check, which found ``pfc_tx_valid`` unknown
after reset through that register's gates. From that commit on, an RTL change needs a reason
from a report, a review or a failing test, and the commit that makes it names the reason.

Changes after the freeze:

=========  ===========================================  ====================================
commit     change                                       reason
=========  ===========================================  ====================================
7a86806    ``part_queue`` registers each pair of        the partition's router report: its
           neighbouring macros' read words together,    last violations lay where all 512
           from the macro that was read, and selects    read-data wires met one multiplexer
           among four registers (256 read flip-flops,   under the middle of the SRAM row
           was 512); same latency                       (runs/partition-route.rst)
=========  ===========================================  ====================================
