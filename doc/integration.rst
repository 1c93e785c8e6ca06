Integration
===========

uster-ets is the priority flow control (802.1Qbb) and enhanced transmission selection (802.1Qaz)
scheduler of one pipe of the 64-port switch, and the chip carries one block per pipe. The block
``uster_top`` serves the 32 ports of its pipe in eight hardened partitions ``uster_part`` of four
ports each, and holds the dequeue path, the release return, the shared pool and the register port
in the channels and margins around them. It is built in ASAP7 at 850 MHz. Two revisions are
delivered: the base, and Stepping B, an ECO on the routed base that raises the hold uncertainty
to 10 ps and lowers the data transition limit to 100 ps, with the clock tree, macros, pins and
outlines frozen. The behaviour at the ports and the registers is given in the Interface document,
and the implementation in the Specification.

Outline
-------

=========  ============================  ========================================================
level      outline                       contents
=========  ============================  ========================================================
partition  161.352 x 101.250 um          eight ``fakeregfile_128x64`` in one row along the north
                                         edge, signals on M2 to M5, M6 and M7 left to the top
top        538.272 x 352.080 um, an L    the eight partitions in R0 on three rows, top cells in
                                         the channels and margins, signals up to M7, supplies on
                                         M8 and M9
=========  ============================  ========================================================

The northeast site of the 3 x 3 grid is left out as a notch of 182.6 x 112.5 um from (355.6,
239.6) um, which holds the pipe's time-sync and management block. No cell, wire or grid shape of
the block enters it.

====  ===========  ============  ==========
row   partitions   y origin      x origins
====  ===========  ============  ==========
1     P0, P1, P2   15.12 um      15.120, 188.352, 361.584 um
2     P3, P4, P5   127.44 um     15.120, 188.352, 361.584 um
3     P6, P7       239.76 um     15.120, 188.352 um
====  ===========  ============  ==========

Ports
-----

Every port of the top is on one edge, and its pins alternate between two layers of that edge.
Vectors are packed with partition ``p`` in slice ``p``, as listed in the Interface document.

=========================  ===================================================  =========  ========  ==========
edge                       ports                                                inputs     outputs   layers
=========================  ===================================================  =========  ========  ==========
west                       ``arr_valid``, ``arr_desc``, ``arr_ready``,          520        352       M4, M6
                           ``arr_drop_valid``, ``arr_drop_handle``
south                      ``deq_valid``, ``deq_desc``, ``deq_ready``, ``clk``  9          520       M5, M7
east, below the notch      ``pfc_rx_*``, ``pfc_tx_*``                           1,112      280       M4, M6
north                      ``reg_*``, ``mgmt_clk``, ``rst_n``,                  90         69        M5, M7
                           ``mgmt_rst_n``, ``scan_*``
=========================  ===================================================  =========  ========  ==========

Port budgets
~~~~~~~~~~~~

The external delay is the part of the cycle that the chip takes outside the block. Inputs arrive
that long after the clock edge and outputs are required that long before the next one. Each delay
counts from the clock at the block's registers, not at the ``clk`` port. The constraints refer
every port delay to the register clock pin whose arrival is nearest the mean of the level's
registers, so the chip's registers on the far side of a port must be clocked at that same
arrival for the budgets to hold. Minimum delays are 0 ps. The block is signed off with a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output. The share left inside is the
estimate of the Specification, Timing budgets.

==============================  ========  =====  ==============  ============
ports                           clock     edge   external        left inside
==============================  ========  =====  ==============  ============
``arr_valid``, ``arr_desc``     clk       west   500 ps          about 610 ps
``arr_ready``, ``arr_drop_*``   clk       west   500 ps          about 610 ps
``deq_ready``                   clk       south  590 ps          about 520 ps
``deq_valid``, ``deq_desc``     clk       south  590 ps          about 520 ps
``pfc_rx_*``                    clk       east   420 ps          about 690 ps
``pfc_tx_*``                    clk       east   530 ps          about 580 ps
``reg_*``                       mgmt_clk  north  4.0 ns          about 5.7 ns
``scan_*``, func mode           both      north  100 ps
``scan_*``, shift mode          both      north  5.0 ns
==============================  ========  =====  ==============  ============

In functional mode ``scan_out`` is not checked for setup, because its value is used only in shift
mode, which times it at the 10 ns shift period. ``scan_in[35]`` and ``scan_out[35]`` are on
``mgmt_clk`` and the other scan ports on ``clk``. The resets have no input delay. Their wire delay
is bounded to 1.176 ns from the port, with no hold check.

Partition ports
~~~~~~~~~~~~~~~

The partition is instantiated only by the top. Its 511 pins (305 inputs, 206 outputs) lie on the
south edge on M3 and M5, from west to east in the order of the data flow. Every input is
registered at its pin and every output comes from a flip-flop. Every port except ``clk`` has an
external delay of 588 ps, half the cycle, because the top's register on the far side is one
buffered hop away, over at most about 450 um of wire. It is signed off with the same driver and
load as the top.

Clocks
------

==========  ===========================================  ============  ==========
clock       port                                         func          shift
==========  ===========================================  ============  ==========
clk         top south edge, about 202 um from the west   1.176 ns      10 ns
            edge, between the dequeue pins of the first
            and second partition columns
mgmt_clk    top north edge, at about x 202 um, above     10 ns         10 ns
            the register bridge
clk         partition south edge, 82.5 um from its       1.176 ns      10 ns
            west edge
==========  ===========================================  ============  ==========

``clk`` and ``mgmt_clk`` are asynchronous. The register bridge crosses between them through
two-flop synchronizers, and the paths between the domains are bounded to 1.176 ns of wire delay
with no hold check. Both modes are timed with 35 ps of setup and 5 ps of hold uncertainty
(10 ps in Stepping B) and 5% on-chip variation, with setup at SS (0.63 V, 100 C) and hold at SS
and FF. Transitions are limited to 150 ps on data nets (100 ps in Stepping B) and 80 ps on clock
nets.

The chip delivers ``clk`` to one pin of the top, and the top's tree drives the eight partition
clock pins from it, each ahead of the top's registers by the clock tree path of its partition's
timing view.

==================  =============  ===================================================  ====================
tree                planned at SS  measured                                             run
==================  =============  ===================================================  ====================
partition, clk      about 260 ps   270.4 ps at most at SS (earliest 233.5 ps), 152.5    own-checks-part-7
                                   ps at most at FF, skew 36.9 ps at SS
top, clk            about 500 ps   586.9 ps at most at SS (earliest 460.4 ps), 340.2    own-checks-top-9
                                   ps at most at FF, skew 126.5 ps at SS
top, mgmt_clk       not planned    157.4 ps at most at SS, skew 13.9 ps                 own-checks-top-9
==================  =============  ===================================================  ====================

The top's figures come from its layout of record, make-signoff-7 (commit df6d5f3), on the flow's
extraction. Its port registers lie within 46.1 ps of their mean clock arrival at SS, inside
sign-off's window of 58.8 ps (signoff-top-16).

Resets
------

``rst_n`` and ``mgmt_rst_n`` are active low. They are asserted asynchronously and released
synchronously inside, ``rst_n`` through a reset synchronizer on each clock and ``mgmt_rst_n``
through one on ``mgmt_clk``. ``rst_n`` must be held low for at least 16 ``clk`` cycles and
``mgmt_rst_n`` for at least 4 ``mgmt_clk`` cycles. Either can be asserted alone. ``arr_ready``
rises 7 ``clk`` cycles after ``rst_n`` rises, within the 12 that the Interface document allows.

Power
-----

The block has one supply domain, VDD and VSS at 0.7 V nominal.

=========  ===============================================================================
level      supply pins
=========  ===============================================================================
partition  the M5 straps, 0.12 um wide and 0.072 um apart in pairs every 5.4 um, which cross
           the SRAMs and join their M4 supply stripes
top        the M9 straps, 2 um wide every 10 um, 0.4 um between VDD and VSS, over the whole L
           except the notch
=========  ===============================================================================

Under M9 the top draws 0.6 um M8 straps every 4.8 um, with via stacks from M8 down onto the
partitions' M5 straps. All of a partition's current, about 41 mA, passes through the M8 straps
and stacks above it.

The top's IR analysis assumes 16 um bumps on rows 50 um apart from y 25 um. Along a row each
rail's bumps are 40 um apart, VDD from x 12.94 um and VSS from x 30.54 um, which gives 88 VDD and
83 VSS bumps on the L and none over the notch. Each bump feeds every M9 strap of its rail under
its pad at five points 4 um apart. ``make bumps`` writes these sources from the floorplan, and
sign-off fails when the floorplan no longer gives the same ones. The Specification estimates
about 12 mA per VDD bump.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add.
Both analyses assume 1.2 mW for each SRAM, so every IR figure is an estimate.

=========  ======  ==========================================  ====================
level      share   measured                                    run
=========  ======  ==========================================  ====================
partition  1%      0.21% on VDD and 0.20% on VSS, fed at its   signoff-part-17
                   M5 supply pins
top        2%      1.68% on VDD and 1.70% on VSS               signoff-top-16
both       3%      1.895% on VDD and 1.904% on VSS, added by   own-checks-top-9
                   the own sum check from both reports
=========  ======  ==========================================  ====================

Sign-off's power run gives the partition 28.2 mW (signoff-part-17) and the top 247.2 mW in all,
each partition counted with the power of its own run (signoff-top-16). Both rest on the SRAM's
typical model and are estimates.

Scan
----

Every flip-flop except the synchronizers' is a scan flip-flop, and the clock gates open on
``scan_en``. Shift runs at 100 MHz on both clocks with ``scan_en`` high. The chains invert between
cells, so ``scan_out`` gives the shifted-in stream, possibly inverted, after the chain's length.

==========================  =========================  ========  ====================================
chains                      ``scan_in``, ``scan_out``  clock     length
==========================  =========================  ========  ====================================
partition ``p``, four       ``4p`` to ``4p+3``         clk       1,932 or 1,933 flip-flops
top                         32 to 34                   clk       2,180 or 2,181 flip-flops
top                         35                         mgmt_clk  86 flip-flops
==========================  =========================  ========  ====================================

The flow stitches the chains by location, and at the top again after the clock tree, leaf net by
leaf net, keeping their ports, clocks and lengths. A top chain on ``clk`` shifts in about 21.8 us. The
scan shift simulation passes on the partition's 4 chains and on the top's 36 (own-checks-top-9,
on make-part-5 and make-signoff-7).

Views
-----

``make handoff`` writes the views of each level and stepping under
``build/handoff/STEPPING/LEVEL``, where STEPPING is ``base`` or ``stepping_b``. The base views
come from the final stage (``build/LEVEL/final``) and Stepping B's from its own stage
(``build/LEVEL/stepping_b``), as built. The target never runs those stages. When an input is
missing it fails and names the make target that builds it, and a Stepping B level that has not
been built fails the same way. ``HANDOFF_STEPPINGS`` and ``HANDOFF_LEVELS`` narrow what is
written, for example ``make handoff HANDOFF_STEPPINGS=base``. ``make signoff`` runs it as its last
step.

=================================  ===================================================================
file                               contents
=================================  ===================================================================
``LEVEL.gds``                      the stage's layout, with the kit's cells and, at the top, the
                                   partitions' layout merged in (the SRAM cells are empty)
``LEVEL.lef``                      abstract, the partition's as its stage writes it and the top's
                                   written from its routed database
``LEVEL_CORNER_late.lib``          late timing view at SS, TT or FF (CORNER is ``slow``, ``typical``
                                   or ``fast``), each output at its latest arrival
``LEVEL_CORNER_early.lib``         early timing view, each output at its earliest arrival
``LEVEL_CORNER.lib``               the corner's own view, as the flow reads it: a copy of the late
                                   view at SS and of the early view at TT and FF
``LEVEL.v``                        final netlist, without fill
``LEVEL.spef``                     parasitics extracted from the routed layout
``LEVEL.func.sdc``,                each mode's constraints as sign-off reads them, written out flat
``LEVEL.shift.sdc``
``LEVEL.odb``                      routed database with fill
``SHA256SUMS``                     checksums of the files above
=================================  ===================================================================

The GDS, netlist, parasitics, database and the partition's abstract are copies of the stage's
files. The Liberty views, the constraints and the top's abstract are written by the target.

Timing views
~~~~~~~~~~~~

Each corner's views are written in a session of their own from the extracted layout and the
functional constraints. The session first writes write_timing_model's view, which is not handed
over. That view carries no on-chip variation, gives each output one arc, the delay of its slowest
path, and gives each input a scalar check at a single transition, so a hold check over it is
optimistic. Every port is therefore timed again from its clock port, with no clock uncertainty,
and the view's checks and arcs are replaced by the measured figures:

- Each input's setup and hold check for both edges, under the level's derates (5% on cells and
  nets, 10% on the SRAM), at four drives that give about 14 to 120 ps at the pin. The checks are
  tables over the constrained pin's transition, the same in the late and the early view. The
  driving cell's own delay is not in them.
- Each output's earliest and latest arrival for both edges at 5 fF, without derates. The late
  view's arcs give the latest arrival and the early view's the earliest. The arcs keep
  write_timing_model's slope over the load.

Each check and arc is related to the clock of the registers that it reaches or comes from. At the
top the register port (``reg_*``, ``scan_in[35]`` and ``scan_out[35]``) is related to
``mgmt_clk`` and every other port to ``clk``. ``rst_n`` has a setup check against both clocks and
``mgmt_rst_n`` against ``mgmt_clk``, their recovery at the reset synchronizers less the clock
latency, and neither has a hold check, as in the constraints. The top's views are written over the
partition's late and early views of the same stepping, the late view for the latest arrivals and
the early view for the earliest.

=====  ==========================  ====================================================
check  views                       use
=====  ==========================  ====================================================
setup  ``LEVEL_CORNER_late.lib``   read with ``read_liberty -max``, or alone at SS
hold   ``LEVEL_CORNER_early.lib``  read with ``read_liberty -min``, or alone at TT and FF
=====  ==========================  ====================================================

The chip's own on-chip variation must be applied to the output arcs, as to any cell, and its
clock uncertainty to every check. The checks already hold the block's derates, and cell delay
derates do not apply to them. The corner's own view is enough where one check binds, setup at SS
and hold at TT and FF. A hold check at SS or a setup check at FF over it is optimistic by the
spread between the output's earliest and latest arrival.

Note that the kit's extraction rules hold a single RC corner, so one SPEF serves all three
corners. No RC-best or RC-worst parasitics exist for either level.

The Liberty views carry no driving cell because the chip's own drivers stand at the ports, and a
driving cell in the constraints would be counted into every arc of its port. The views model the
functional mode only. The SRAM has a typical model only, which the flow reads at every corner
with a 10% derate, so every arc through an SRAM in the slow and fast views is an estimate.

The partition's final stage and the Stepping B stage write the partition's views for the top's
flow in the same way (``flow/view_bounds.tcl``). The top's flow and sign-off read the late view
at SS and the early view at TT and FF, and flat timing reads both at every corner.

The flat constraints need the level's netlist, because each port delay refers to a register clock
pin inside the level, picked at the mean clock arrival of the extracted layout. The top's views
cover no path inside a partition beyond what the partition's own views model.

=======================================  ====================================================
target                                   builds
=======================================  ====================================================
``make final-part``, ``make final-top``  the base layout of each level, and the partition's
                                         abstract and timing views for the top's flow
``make stepping-b-part``,                Stepping B's layout of each level, and the
``make stepping-b-top``                  partition's abstract and timing views
``make handoff``                         the views above, from the layouts as built
``make signoff``                         both levels to GDS and through Stepping B,
                                         sign-off on each level and stepping, the
                                         project's own checks and the views
``make signoff-b-part``,                 sign-off of Stepping B
``make signoff-b-top``
=======================================  ====================================================

Known limits
------------

Both levels pass sign-off. The partition's layout of record, make-part-5 (commit e60e4fe), passes
with setup +1.3 ps at SS and hold +11.7 ps at FF (signoff-part-17, SIGNOFF PASS). Its setup rests
on the SRAM's typical model and is an estimate. The top's, make-signoff-7 (commit df6d5f3, built
by make over make-part-5), passes with setup +10.0 ps at SS and hold +8.6 ps at FF
(signoff-top-16, SIGNOFF PASS). Flat timing over both netlists reads setup +1.3 ps at SS and hold
+8.6 ps at FF (own-checks-top-9). The Stepping B partition passes its own sign-off
(signoff-b-part-19).

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - limit
     - figure
     - source
   * - top clock tree
     - clk skew 126.5 ps at SS and 86.7 ps at FF against the plan's 60 ps, insertion 586.9 ps at
       SS against about 500 ps in the plan and 350 ps in the targets check; every clock tree pin at
       or under 71.2 ps at SS
     - own-checks-top-9, make-signoff-8
   * - hold margin for Stepping B
     - 56 endpoints of the top under 15 ps at FF, 9 in the partition
     - make-signoff-6, make-part-5
   * - cell counts
     - 42,569 cells synthesized in the partition against an estimate of 23,000, and 17,318 at
       the top against 14,000
     - make-part-5, signoff-top-16
   * - Stepping B, top
     - 70 data pins over 100 ps at SS (worst 191.2 ps) and one M6 spacing hit at a channel
       stack's VSS pad; setup, hold and the 3% cell budget are met (1,310 cells changed); no
       hand-off views yet
     - signoff-b-top-3, Stepping B ECO record
   * - SRAM timing
     - typical model only, derated by 10% at every corner, so every figure through the SRAM
       is an estimate
     - Specification, Memories
   * - parasitics
     - one RC corner in the kit's extraction rules
     - the kit
   * - pause after a PFC record
     - up to 10 descriptors of a paused priority leave a partition after the record, the limit
       of the Interface document, with no margin
     - Specification, Latency budgets
   * - release FIFO depth
     - 4, the least that keeps one dequeue per cycle (0.5 at depth 2)
     - release-depths
