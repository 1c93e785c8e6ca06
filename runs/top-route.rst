Top layout
==========

Run top-route-2: the top built by make from synthesis to GDS over the final views of the routed
partition (route-2), with the flow of commit c68be2b and the repair fix that follows it
(the global-route stage's crash, below). The partition's stages were not run again.

Clock tree (stage cts)
----------------------

The 74 gates on ``clk`` were moved to the median of their banks and taken off the clock net, the
trees below them were built on their own nets in the builder's run for the clock ports, and 77
buffers went on leaf nets with loads more than 60 um from their driver. Each gate and each
partition pin was then hung by a chain of buffers at its measured arrival (flow/block_clock.tcl).
After five rounds 28 gates were still more than 12 ps from their target, most within 40 ps;
partition 0's pin stayed 110 ps late, since its pin is 590 um from the clock port and no tree net
reaches it early enough, and the others came within 42 ps.

=============================  =============  ==============
figure (SS unless named)       tree only      after repair
=============================  =============  ==============
setup WNS                      -195.1 ps      -6.2 ps
hold WNS at FF                 -132.1 ps      +13.7 ps
hold endpoints under 15 ps     4,125          14
hold buffers                   --             12,252
register insertion, mean/max   531.2/655.0    same tree
skew, every tree pin           436.6 ps       same tree
worst tree pin slew            86.0 ps        same tree
tree pins over 80 ps           16             same tree
cells                          41,496         53,888
=============================  =============  ==============

Hold repair used 12,252 buffers, under the 30% limit set for the top; with the tool's 20% it had
stopped at 10,406 in the run before. The hold buffers are 23% of the top's cells, far above the
8% of standard-cell area that Stepping B allows for its own.

Global route (stage route)
--------------------------

With M4 to M7 whole and no double-spaced rule on the tree, the first global route reached no
overflow after 8 extra iterations, and the whole route took 2 min 52 s (39 iterations and 1 h 41
min in top-route-1). Repair on the routed parasitics did not end its first pass over 55,000 nets
in ten minutes: a stack sample showed the router scanning its whole grid for every repeater
(``FastRouteCore::getOverflow3D`` under ``EstimateParasitics::ensureWireParasitic``). So the top
repairs on placement parasitics after routing (``route_repair_parasitics``). The first such run
crashed in legalization (``GlobalRouter::addDirtyNet``), since the router had not heard of the
154 new buffers; the incremental route is now opened before that repair.

==========================  ==============
figure, routed parasitics   after repair
==========================  ==============
overflowed gcells           0
setup WNS (SS)              -45.2 ps, TNS -428.5 ps
hold WNS (FF)               -36.8 ps, 1,472 endpoints under 15 ps
worst tree pin slew         174.8 ps (a gate chain's buffer input)
tree pins over 80 ps        61
cells                       54,056
==========================  ==============

The repair, working on placement parasitics, judged hold met; on the routed parasitics 1,472
endpoints are under the margin. The worst slews are inputs of chain buffers that legalization
moved out of the partitions they were interpolated across.

Detailed route and final stage
------------------------------

The router ran its 20 passes in 1 h 32 min at 12 threads (11.3 GB at peak); its violations fell
26,447 (pass 0), 8,602, 7,860, 2,973, 1,988, ..., 706 (pass 9), 144 (pass 12), 46 (pass 14),
33 and 21. The 21 left are metal spacing, end-of-line spacing and shorts on M2 to M6, in three
spots: the south-east corner of the east margin (x 530 to 536 um, y 9 to 12 um), the channel
mouth at (503, 123) and the crossing at (357, 236) beside the notch.

The final stage (fill, names, GDS with the partitions' GDS merged, extraction) gives, on the
extracted parasitics:

==========================  ==============================================
figure                      final (extracted, flow's own report)
==========================  ==============================================
setup WNS (SS)              -102.4 ps, TNS -2,685 ps
hold WNS (FF)               -65.0 ps, 2,460 endpoints under 15 ps
data slew over 150 ps       101 pins
worst tree pin slew         178.0 ps (the same chain buffer), 47 pins over 80 ps
register insertion          mean 555.4 ps, max 724.9 ps at SS
==========================  ==============================================

Setup lost 57 ps from global route to extraction, and hold 28 ps. The picture of the routed top
is runs/uster_top_final.png (M6 in blue along the channels, M7 in pink across the partitions).

Stage hashes
------------

Each stage runs again when the content of its inputs changes. After top-route-2 two kinds of
edit left the commands of the built stages as they were, and the stage hashes were rewritten by
make's own rule (with ``make -o`` on the outputs) instead of running the stages again:

* the partition: flow/common.tcl, cts.tcl, block_clock.tcl, global_route.tcl and
  detailed_route.tcl changed for the top; every new branch is taken only on settings that the
  partition does not set (gate hanging, leaf repair, hold buffer limit, placement parasitics
  after routing), and it sets its 20 router passes itself;
* the top: flow/uster_top.tcl's comments on the clock tree were corrected after the run.

A rebuild from a clean checkout (``make signoff``) has not been run.

Flat timing (flat-timing-1)
---------------------------

``make flat-timing`` on the final netlists and SPEFs of both levels (each partition copy under
its own SPEF), every mode and corner, 3 views in 1,190 s, two sessions at a time. It fails, as
both levels do alone:

=====  ========  =====  ======  =========  ==========  ==========
mode   corner    check  flat    top alone  part alone  difference
=====  ========  =====  ======  =========  ==========  ==========
func   slow      setup  -51.0   -50.6      -40.3       -0.3
func   slow      hold   -49.1   -33.7      +26.1       -15.4
func   typical   hold   -64.3   -51.6      +18.1       -12.7
func   fast      hold   -75.0   -65.0      +11.4       -10.1
shift  slow      hold   -49.1   -33.7      +36.5       -15.4
=====  ========  =====  ======  =========  ==========  ==========

Flat hold is 10 to 15 ps worse than the top read through the partition's views, more than the
10 ps the check allows: the views hide part of the hold at the partition outputs (the worst flat
path starts at partition 5's ``pool_usage[16]`` register). The flat sessions report 1,541 drivers
without parasitics; they were not traced further.

Sign-off (signoff-top-1)
------------------------

``make signoff-top`` on top-route-2, 72 minutes at -j 6 (drc alone 70 minutes over 389 of the
die's 1,944 windows). The tool's lines, shortened:

.. code-block:: text

   PASS  lock size structure equiv design bench placement coverage parasitics rtl corners
         grid macros exceptions constrained sdc mutants goals
   FAIL  crossings    84 crossings with no [[crossing]] entry (the register bridge)
   FAIL  gatesim      0 of 24: part_admit.sv:604 usage_exact failed at 1 ns in every run
   FAIL  electrical   slew/func/SS: 101 pins over; worst wire50017/A 0.2462 ns (at most 0.15)
   FAIL  slack        setup/func/SS -0.050949 ns, 25 of 15689 endpoints;
                      hold/func/FF -0.064952 ns, 1115 of 15605 endpoints
   FAIL  clocks       port_skew/func/SS/clk 0.15655 ns (at most 0.0588), 798 of 2808 port
                      registers; slew/func/TT 65.88 ps (at most 60), 26 of 6614 pins
   ERROR power, ir    power.macro_mw: fakeregfile_128x64 must be a macro of the layout
   FAIL  lvs          2 shorts; routing: 3 shorts and 18 other rule hits in three spots
   FAIL  drc          9 rules beyond a stock block's: M6.W.2 (859), M5.W.3 (96), M4.W.3 (90),
                      M4.S.2 (38), M4.AUX.3 (8), V4.S.1-2-3 (7), M4.S.1 (6), M5.S.2, M6.S.2
   FAIL  levels       uster_part's report says FAIL
   ERROR record       runs/signoff.csv has no row for uster_top

Two failures were the project's, and are mended: the bridge's handshake had no [[crossing]]
entries (a run of crossings alone then passed, 6 of 6), and the gate-level runs failed because
the top's reset tree, plain flip-flops after the synchronizer, holds random values at power-up,
so a partition saw its reset high in the first cycles and its invariant assertion fired before
any reset. The bench now holds the design's assertions until the reset has reached every
register; bench and gatesim alone then passed (16 and 24 of 24). The whole run has not been
repeated.

The own checks on the same layout: scan shift of all 36 chains intact (2,172-bit sequences),
four-state reset PASS (1,143 samples known to 328 ns), clock slew FAIL (47 of 9,271 pins over 80
ps at SS, worst 178 ps at a gate chain's buffer), targets FAIL (clk skew 273.1 ps and insertion
724.9 ps at SS; SLVT 5.9% and mgmt_clk pass), floorplan FAIL only on the channels (12.31 and
13.23 um), the notch empty of cells, rows, grid and routed wires; IR sum FAIL, since the top has
no IR figure.

top-route-3: the trunk tree, to global route
--------------------------------------------

Made by ``make`` from synthesis to global route with the trunk tree of commit 0b0d203 (trials M to
T in the trials record) over the same partition views, with the channels rounded down to 11.88
and 11.07 um (the floorplan check on this placement passes, the notch empty). At the tree stage,
before repair, the port registers were within -28 and +64 ps of their mean at SS and no clock
pin was over 80 ps; hold repair then added 8,870 buffers (12,252 in top-route-2), and the stage
ended at -19.0 ps setup and +14.3 ps hold.

Global routing reached 0 overflowed gcells only after 22 minutes of extra iterations (2 min 52 s
in top-route-2), and on its parasitics the tree no longer held::

    route: first global route, 0 overflowed gcells, setup -202.4 ps, hold -150.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage (placement parasitics)
     - after global route
   * - insertion at SS, mean and max
     - 560.8, 632.4 ps
     - 606.0, 767.1 ps
   * - clock pins over 80 ps (worst)
     - 0 (74.2 ps)
     - 96 (366.3 ps)
   * - setup, hold
     - -19.0, +14.3 ps
     - -202.4, -150.4 ps (1,938 hold endpoints under 15 ps)

The worst clock pins are the leaf buffers of two taps whose first tree net runs along a
horizontal channel (tap 5, y 120 um, x 265 to 338; tap 19, y 232 um, x 395 to 490). Their routes
were read from the guides: ``clknet_0_trunk_tap_5`` spans 79 um but was routed over 415 um of M6
and M7, down over partition 1 to y 65 um and back. Of the 2,986 clock nets, 30 have upper-layer
guides over twice their spread plus 20 um. Repair after routing works on placement parasitics
(route_repair_parasitics), so it saw none of this. Two trials of the first global route from the
same tree database, with the clock nets allowed more layers, did not cure it:

.. list-table::
   :header-rows: 1

   * - clock layers
     - setup, hold after global route
     - clock pins over 80 ps (worst)
   * - M5-M7 (the flow)
     - -202.4, -150.4 ps
     - 96 (366 ps)
   * - M4-M7
     - -196.8, -131.8 ps
     - 106 (361 ps)
   * - M2-M7
     - -99.9, -99.4 ps
     - 185 (257 ps)

The run was not taken to detailed routing. The horizontal channels are 2.2 um lower than in
top-route-2 (11.07 against 13.23 um), and the pads and the drops' chains add some 2,000 buffers
and their nets in the channels. What is left to do: route the clock nets ahead of the signals
or keep room for them in the channels, and tune the pads and drops again, and repair the clock
slew, on routed parasitics before detailed routing.

A first try at tuning the pads again after global routing (a scratch script, not in the flow) ran
the first global route from the tree database, then, with the incremental route open, added pads
by ``insert_buffer`` where a tap's or a drop's registers came early and took pads off by
``remove_buffers`` where they came late. It did not get through a round: ``insert_buffer`` first
crashed in the legalizer (``dpl::Opendp::pointOffMacro``, floating point exception) because no
``detailed_placement`` had run in that session, and with that mended, ``remove_buffers`` crashed
in ``grt::GlobalRouter::removeNet`` with the incremental route open. Pads are to be taken off
outside the incremental route, or only put on, in the next try.

Trials after top-route-3: the busy channel, the shift paths and the clock nets first
---------------------------------------------------------------------------------------

A first global route of top-route-3's tree database without extra iterations (a scratch script,
6 threads, 2 min 11 s) left 2,877 overflowed gcells, 8,174 overflow in all (M6 5,279, M2 1,877,
M4 1,018), nearly all horizontal and most in one stretch of the channel between partitions 1 and
4 (x 270 to 330 um, y 107 to 133 um). The cells placed in that stretch (x 270 to 330, y 112 to
132) were read from the database: 798 hold buffers, 131 drop and pad buffers of the trunk, 424
long-wire repeaters and 341 placement buffers, beside 324 flip-flops. The pins that the top's
hold buffer chains end on were counted (the 15 most frequent kinds)::

    930  input buffers of the top's input ports
    858  D pins of the edge registers part_rx_time and part_arr_desc (from the ports)
  2,194  SI pins of scan flip-flops (shift paths), 709 of them on the dequeue lanes' near entries
  1,487  inputs of NOR2, INV and AO21 gates

The top's three chains on clk (2,172 flip-flops each) had been stitched at placement in a
serpentine over 5 um bands of the whole die, so neighbours lay in different channels, on
different taps or behind different gates.

Two changes were tried, each from top-route-3's placement:

- Clock nets first (scratch script, then flow/global_route_top.tcl): the first global route takes
  the clock nets alone, with every signal pin let go, then the signals are routed incrementally
  around them. On top-route-3's tree database: 986 s of routing (22 min before), clock nets with
  upper-layer guides over twice their spread plus 20 um 3 (30), setup -165.4 ps and hold -19.0 ps
  (-202.4 and -150.4), 63 clock pins over 80 ps, worst 113.9 ps (96, worst 366.3 ps).
- Chains restitched after the tree in the order of its leaves (flow/scan_reorder.tcl): the first
  try traced each clock pin back 32 stages, as placement's stitch does, and so missed 84
  flip-flops behind the trunk's deeper chains and pads, which kept their old shift inputs; the
  script now traces as deep as the tree goes and stops if any flip-flop is left without a chain.
  The second try (cts_ro2) kept the chains at 2,172 flip-flops, left 778 shift paths between two
  leaf nets, and removed 2,424 buffers that no longer fed anything (the old order's repair
  buffers on the shift paths, and buffers left over from the trunk's rounds).

.. list-table:: tree stage, same placement (6 threads)
   :header-rows: 1

   * - figure
     - top-route-3
     - chains restitched (cts_ro2)
   * - hold buffers
     - 8,870
     - 5,653
   * - cells, clock buffers
     - 57,754, 3,321
     - 50,536, 2,782
   * - setup, hold
     - -19.0, +14.3 ps
     - -3.1, +13.9 ps
   * - clock pins over 80 ps (worst)
     - 0 (74.2 ps)
     - 0 (74.2 ps)

The route stage of commit cd9ce28 (clock nets first, then clock drivers sized up where their
sinks came over 76 ps: 11 in the first round, 3 in the second) on cts_ro2 took 13 min 37 s at 6
threads::

    route: first global route, 0 overflowed gcells, setup -37.1 ps, hold -22.0 ps

and, after the stage's repairs on placement parasitics, setup -36.2 ps (the pool adder, 29
stages), hold -20.0 ps at FF (partition 1's pfc_tx_time outputs into the top's edge registers;
962 endpoints under the 15 ps margin), 198 data pins over 150 ps and 1,855 over 100 ps, 54 clock
pins over 80 ps (worst 112.1 ps, the leaf buffers of tap 16, whose driver is already a BUFx24),
insertion at SS 589.6 ps mean and 678.5 ps max, 0 overflow. The repairs at this stage still work
on placement parasitics, so what is left is for the ECO stage on the extracted layout.

The tap roots moved to the centre of their buffers (commit 8d9557b)
-------------------------------------------------------------------

On the routed parasitics of the stage above, the leaf buffers of tap 16 were the worst clock pins
(112.1 ps). The tap's root buffer, a BUFx24 after the two rounds of sizing, stood where the
tree builder had left it, at the end of the tap's chain (x 356.9, y 62.8 um), and drove its 16
buffers down the vertical channel to y 23.1 um. Each tap's root buffer is now moved to the centre
of the buffers it drives, before the pads are tuned. The same placement, tree stage and route
stage again (trial cts_ro3, 4 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - cd9ce28 (cts_ro2)
     - roots at the centre (cts_ro3)
   * - tree stage: setup, hold, worst clock pin
     - -3.1, +13.9 ps, 74.2 ps
     - 0.0, +14.8 ps, 66.8 ps
   * - first global route: setup, hold
     - -37.1, -22.0 ps
     - -33.6, -12.6 ps
   * - route stage: setup, hold (endpoints under 15 ps)
     - -36.2, -20.0 ps (962)
     - -33.6, -9.8 ps (875)
   * - clock pins over 80 ps, worst
     - 54, 112.1 ps
     - 21, 101.0 ps
   * - data pins over 150 ps
     - 198
     - 191

The clock pins left over 80 ps are the dequeue lanes' skid registers and the bridge's held
registers on mgmt_clk, on leaf nets of the trees below clock gates whose leaf buffers the sizing
step had already taken to BUFx24 (read from the trial's database for skid_data[16] of lane 6 and
held_addr[6]). The worst setup path is the pool adder (29 stages).

A trial of the route stage's repairs on the parasitics of global routing instead of placement's
(the top's setting route_repair_parasitics left unset, on cts_ro3) stopped at its first repair
with ``[ERROR EST-0104] inconsistent parasitics state``, after the clock sizing rounds had opened
and closed the incremental route; not pursued further.

ECO trials on top-route-2's routed database
-------------------------------------------

A scratch ECO script (not in the flow) read top-route-2's routed database, extracted it as the
final stage does (setup -102.4 ps, hold -65.0 ps, 2,460 hold endpoints under 15 ps, the same as
that run's final stage), and on those parasitics repaired data slew to 100 ps (2,178 pins; 2,235
buffers, 265 cells resized), setup, and hold with the 15 ps margin (2,479 endpoints; 4,870
buffers). Unchanged cells were locked while the new and resized ones were legalized, and the
wires of every net whose pins changed or whose cells moved were taken off (13,318 nets, 7,596
cells). Neither way of routing them again got through:

- with the incremental global route open around the repairs, ``global_route -end_incremental``
  had not ended after 45 minutes on one thread;
- with a fresh global route for the guides instead, the detailed router took every net as one to
  route (track assignment over all 246,664 vertical wires) and stood at 1,202,563 violations at 40%
  of its first pass after 14 minutes, when it was stopped.

So no ECO has run. That ECO was large because top-route-2's tree left hold misses everywhere; on
the current flow's top, fewer nets change, and the repairs in the route stage could also move to
the parasitics of global routing once the EST-0104 stop above is understood.

What runs along the busy channel
--------------------------------

The nets with over 20 um of horizontal guide in the stretch between partitions 1 and 4 (x 260 to
340 um, y 116.4 to 127.4 um) were read from the route-stage database of trial cts_ro3 (a scratch
script) and traced through buffers to their source and their loads: 832 nets, of which the most
frequent kinds are::

    179  pfc_rx_time input ports (east edge)    -> part_rx_time edge registers
     73  part_rx_time registers                 -> partition 4's pfc_rx_time pins
     65  partition 5's arr_drop_handle outputs  -> arr_drop_handle registers (west edge)
     62  u_bridge.rdata_stage registers         -> the register read multiplexer
     56  part_arr_desc registers                -> partition 5's arr_desc pins
     43  cfg_wdata registers                    -> partitions 2 and 5
     36  arr_desc input ports (west edge)       -> part_arr_desc edge registers
     24  partition 3's pfc_tx_time outputs      -> pfc_tx_time registers (east edge)
     23  pool_threshold registers               -> partitions 2 and 5

Most are buses that cross the die from west to east or back: the arrivals enter on the west edge
and reach partition 5 on the east, and the PFC records enter on the east edge and reach
partitions 3 and 4. Their repeaters, hold buffers and edge registers can only stand in the
channels, so the placer strings them along the middle row's horizontal channel, and their wires
follow it, while M6 over the partitions beside it is nearly empty. Not tried yet: keeping these
buses' repeaters in the vertical channels so that their wires cross the partitions on M6, and
putting the input ports' hold buffers at the ports.

Make-top-1: the top over the signed-off partition
-------------------------------------------------

``make THREADS=8 route-top`` in the clean clone of make-part-2 (commit 8cb85c5, whose top flow is
that of c93d0de with the narrow M8 straps) built the top over make-part-2's views. Its detailed
route had not ended when this was written, so only the stages before it are recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - top6c
     - make-top-1
   * - partition views from
     - make-part-1 global route
     - make-part-2 final
   * - placement setup WNS at SS
     - +37.5 ps
     - +56.8 ps
   * - tree stage: hold buffers
     - 8,857
     - 7,854
   * - tree stage: setup / hold after repair
     - -22.8 / +14.8 ps
     - +2.3 / +15.0 ps
   * - clk insertion at SS, mean / max
     - 492.9 / 552.7 ps
     - 479.9 / 579.4 ps
   * - first global route: setup, overflow
     - -223.9 ps, 0
     - -393.9 ps, 0
   * - route stage: setup WNS / TNS at SS
     - -217.2 / -3,359 ps
     - -329.0 / -3,061 ps
   * - route stage: hold WNS at FF
     - -14.1 ps
     - -3.0 ps
   * - route stage: data slew violations
     - 499
     - 547
   * - route stage: clock pins over 80 ps
     - 11
     - 5

The 36 endpoints that miss setup after the route stage are almost all the ``part_rx_time`` and
``part_rx_valid`` registers, whose data come from the ``pfc_rx_*`` ports on the east edge below
the notch with their 420 ps input budget. The registers stand by the partitions they feed, in the
channel at x 180 um, about 360 um of die from their ports at x 538 um, and the repeater chain
between is spaced about 200 um, so each long stage takes 130 to 186 ps of wire delay on the
global route's layers::

      420.0  942.4 v input external delay
       34.7 1047.7 v wire50206/Y (BUFx24_ASAP7_75t_L)
      176.8 1224.4 v wire52808/Y (BUFx16f_ASAP7_75t_L)
      159.0 1427.7 v place41582/Y (BUFx3_ASAP7_75t_L)
      186.1 1684.4 v wire49647/Y (BUFx24_ASAP7_75t_L)
      130.2 1814.6 v wire49646/Y (BUFx10_ASAP7_75t_SL)
    -329.0  slack at part_rx_time[116]/D

Sizing the drivers up (the route stage's five rounds) cannot shorten such a wire. What the data
call for: repeaters at a planned spacing on these buses (about 60 um), on M6 and M7 where they
cross the partitions, or the PFC records registered at the east edge first, which the plan's
hop budget allows only if the port's 420 ps leaves the register at the port.

The ``mgmt_clk`` port lands at x 349.5 um on the north edge, the last of its edge's pins by the
order of the pin script, while the builder put its root buffer at the centre of its 15 sinks at
x 211 um. The unbuffered 138 um between them gives 144 to 146 ps of slew at the root's input,
over the 80 ps limit.

Global route of the top: where the east-west wires go
-----------------------------------------------------

The slow PFC paths of make-top-1 were read again on its global route's guides. Their repeaters
are not 200 um apart, as written above, but 30 to 70 um, and each stage is slow because its wire
runs far from its line. The wire from ``wire49647`` at (317, 117) um to ``wire49646`` at (252, 118)
um, both in the channel between the partition rows, goes down M7 over partition 1 to y 15 um,
east and west along the south margin in short M6 and M7 steps, and back up: about 330 um of wire
for a hop of 65 um. Counted across the middle of partition 1 (x 260 um), the guides hold 100 to
130 horizontal wires in each 10 um of the channels and margins, and 1 to 12 on M6 over the
partition.

A first global route without its extra rounds, on make-top-1's tree stage (probe p0), overflowed
5,682 gcell edges, all horizontal, on M6 (4,571), M2 and M4. Its congestion report places 5,420
of them, 2,289 on gcells whose horizontal capacity the router counts as 0 or 1:

============================================  ========
where (first route of make-top-1's tree)      overflow
============================================  ========
channel between rows 0 and 1, y 100-140 um    2,758
under the notch, y 200-240 um, x 320-520 um   1,846
elsewhere                                     816
============================================  ========

Two things put the wires there. Repair places a repeater where the wire needs one, often over a
partition, and legalizing takes it to the nearest row: of the 18,573 repeaters in make-top-1's
global-route database (``place*`` and ``wire*``), 8,662 stand in the channel between the partition
rows. A
wire between two repeaters in one channel has a bounding box inside the channel, and the
router's first patterns never leave it. And over the partitions the router counts M6 as closed
in every gcell row that holds a pad of the M5 to M8 stacks: with 0.6 um M8 straps every 2.4 um,
the VDD and VSS pads close rows 0 to 0.6 um and 1.0 to 1.6 um of each 2.4 um, and only the rows
between stay open. Held to 40% of M2 and M4 (probe p4h), the first route overflowed 47,578 edges
and still left M6 over partition 1 nearly empty.

Trials, each from the placement of the netlist of make-top-1 (the same synthesis and partition
views) in a scratch folder, 4 to 6 threads:

=====  ================================================================================
trial  change
=====  ================================================================================
est1   ``mgmt_clk`` port among the register pins (key 4.5), and signal wires estimated on
       M6 and M7 (12 ohm/um) instead of the kit's mean (32 ohm/um)
crit1  est1, with the router's 10% critical nets
hb1    est1, with the kit's delay cells for hold repair (``HB1xp67`` to ``HB4xp67``)
hb2    make-top-1's flow with only the port and the delay cells (the flow now)
rep1   hb1, with the repeaters moved to the channel or margin that crosses their wire
grid1  hb1, with M8 0.3 um every 1.2 um (0.3 um between VDD and VSS)
grid2  rep1, with M8 0.3 um every 1.2 um (0.08 um between VDD and VSS)
=====  ================================================================================

====================================  ===========  =========  =========  ==========  =========
figure                                make-top-1   est1       hb1        hb2         rep1
====================================  ===========  =========  =========  ==========  =========
placement: cells                      39,987       32,796     32,796     39,912      32,796
placement: setup WNS at SS            +56.8 ps     +152.2     +152.2     +40.8       +152.2
tree stage: hold buffers              7,854        8,195      3,859      3,833       3,859
hold buffers, share of cell area      not read     8.80%      5.96%      5.14% (1)   5.96%
first global route: setup at SS       -393.9 ps    -393.1     -321.5     -243.4      -319.0
route stage: setup WNS at SS          -329.0 ps    -127.7     -294.1     -203.5      -198.5
route stage: setup TNS at SS          -3,061 ps    -791.8     -1,981.9   -1,634.8    -1,964.2
route stage: hold WNS at FF           -3.0 ps      -3.9       -1.7       -3.5        -4.5
route stage: data pins over 150 ps    547          811        865        493         1,199
route stage: data pins over 100 ps    1,277        2,843      3,117      1,382       2,897
route stage: clock pins over 80 ps    5            18         18         0           18
route stage: worst clock pin          145.9 ps     89.8       89.8       78.1        89.8
====================================  ===========  =========  =========  ==========  =========

(1) at the route stage.

The delay cells halve the hold buffers and take their area under Stepping B's 8% with room: the
resizer picks ``HB4xp67``, the best delay for its area, once it may. The register clock's port
among its registers takes the 145 ps of slew off ``clkbuf_0_mgmt_clk``. Both are in the flow
(hb2). The estimate on M6 and M7 cut placement's repeaters by 7,200 and read setup 95 ps better
at placement, but the global route then left twice as many data pins over 100 ps, since the
wires did not run on those layers; it is not taken. The router's critical nets changed nothing
(crit1 read the same first route as est1 to the tenth of a picosecond) and the run was stopped.

Moving the repeaters (rep1, 2,054 moved at placement) took the first route's overflow out of the
channel and onto the partitions' closed M6 rows (probe p7, a first route of its placement: 7,815
edges on M6, and of the 8,356
that its report places, 5,834 on gcells of capacity 0, most over partitions 0, 2 and 5), and the first global route read -319.0 ps, no
better than hb1. At the end of its route stage setup was -198.5 ps, with 1,199 data pins over
150 ps, more than twice hb2's, since its repeaters now stand a partition apart. Thinner M8 straps, to close less of each gcell row, did not open them in the
router's count: grid1 overflowed 6,718 M6 edges in its first route against 4,022 with the 0.6 um
straps, and its signal route had not ended after 55 minutes when it was stopped; grid2 overflowed
10,285 against rep1's 7,815. Sign-off's IR check read 1.15% on grid1's straps rebuilt over
vt-top-1's layout (1.24% with the 0.6 um straps, run n6), so the thin grid is not worse for IR.

The closed rows are the pads' rows, and thinner pads close as many, so the last trial halved
their number: grid3 is hb2 with the M8 straps every 4.8 um instead of 2.4 um (still 0.6 um wide,
0.4 um from VDD to VSS). A first route of its placement (probe p9) overflowed 2,179 M6 edges
against hb2's 4,418 (probe p6), and its global route stage, in about half of hb2's time, closed
nearly all of the gap:

=========================================  ==========  ==========
figure (route stage, global route's RC)    hb2         grid3
=========================================  ==========  ==========
first global route: setup at SS            -243.4 ps   +23.8 ps
setup WNS at SS                            -203.5 ps   -20.9 ps
setup TNS at SS                            -1,634.8    -20.9
hold WNS at FF                             -3.5 ps     -1.5 ps
data pins over 150 ps                      493         49
data pins over 100 ps                      1,382       657
clock pins over 80 ps (worst)              0 (78.1)    12 (86.5)
hold buffers, share of cell area           5.14%       5.21%
static IR drop on vt-top-1's layout        1.24% (n6)  1.74% (m8w)
=========================================  ==========  ==========

The one endpoint left is ``deq_ready[4]`` into a clock gate's enable (``_23890_/ENA``). The clock
pins over 80 ps are twelve of dequeue lane 6's registers (``skid_data``, ``deq_desc[322]`` to
``[334]``) on one leaf net, which the route's data repairs left longer. The flow takes grid3's
straps. The IR figure comes from the grid rebuilt over vt-top-1's layout (runs/top-ir.rst), not
from a top routed over it.

grid3's detailed route was started in the same scratch folder (8 threads) and read while it ran,
after its sixth pass (about an hour); it had not ended when this was written and is not of record:

=====  ==========  ============
pass   grid3       top-route-4
=====  ==========  ============
0      29,536      35,479
1      10,005      12,799
2      8,644       11,529
3      2,580       4,443
4      1,596       3,069
5      1,098       2,492
=====  ==========  ============

Clock leaves of the top's tree
------------------------------

Sign-off reads clock-pin slew at TT against 60 ps, and on the top's global-route parasitics the
TT slews come within a few picoseconds of the SS ones, because the leaf wires, not the drivers,
set them. grid3's global route read 84.4 ps at TT on ``deq_desc[324]`` and 83 register clock pins
over 60 ps (a script of the trials that times the stage's database at one corner), besides its 12
pins over 80 ps at SS.

The twelve pins of dequeue lane 6 hang on one leaf net, ``clknet_3_1_0__13283_``, whose
``BUFx24`` driver stands at (521, 14) um in the channel east of partition 2 while its 13 registers
lie at x 474 to 493 um in the south margin. The clock gate of that bank sits at its bank's median,
in the channel, since the bank's 64 registers form an L along the margin and the channel; the
builder's H-tree points then fall in the channel, and all eight leaf buffers of the bank with
them. Over the whole tree, 26 leaf nets had their driver more than 40 um from their registers,
which lay within 4 to 15 um of their own centre. A second kind spreads its registers along a
margin: tap 9's leaf ``clknet_4_1__leaf_trunk_tap_9`` spans x 9.6 to 97.4 um, and tap 23's root
net reaches 16 ``BUFx16f`` inputs over 100 um of the west margin (82.0 ps at SS).

The tree script now takes two steps after the builder, ahead of the leaf repeaters and the
tuning of taps, gates and partition pins:

- a clock net whose loads reach more than 30 um from their centre is split in two along its
  longer side, the second half driven by a twin of its driver on the same input net, so that no
  level is added; nets under a clock gate's output are left as they are;
- a leaf buffer more than 10 um from its registers' centre is moved there, with the builder's
  dummy loads.

Trials from grid3's placement (scratch, 6 threads), tree stage and global route:

=========================================  ==========  ==========  ==========  ==========
figure (route stage, global route's RC)    grid3       leaf1       leaf2       leaf3
=========================================  ==========  ==========  ==========  ==========
leaf buffers moved                         0           148         134         134
clock nets split                           0           0           61          46
setup WNS at SS                            -20.9 ps    +11.6 ps    +6.1 ps     +28.5 ps
hold WNS at FF                             -1.5 ps     -7.7 ps     -0.6 ps     -5.1 ps
clock pins over 80 ps at SS (worst)        12 (86.5)   8 (82.1)    9 (102.4)   0 (62.0)
register clock pins at TT, worst           84.4 ps     59.7 ps     39.0 ps     39.0 ps
clock pins over 60 ps at TT                141         43          4           0
data pins over 150 ps                      49          51          61          56
=========================================  ==========  ==========  ==========  ==========

leaf1 moves only. leaf2 also splits nets under gates, and there the twin put a gate's output
net over 80 um (``_23900_`` driving three ``BUFx16f`` at y 14, 20 and 96 um: 102.4 ps at SS), so
leaf3 leaves gates' outputs alone. The flow takes leaf3 (commit 22d14d9). The enable path of
grid3 (``deq_ready[4]`` into ``_23890_/ENA``) met in all three (+32.6, +24.4 and +28.5 ps) and is
still the worst endpoint of leaf2 and leaf3. In grid3 it ran from the port at (335, 0) um up to
its logic at (294, 119) um and back down to the gate at (285, 13) um, and the gate's clock comes
184 ps ahead of its bank's registers, so it stays the path to watch.

Data nets left over the limit after global route
------------------------------------------------

leaf3's route stage leaves 56 data pins over 150 ps at SS and 628 over the flow's 100 ps. The
stage's repair works on placement parasitics, and its drive rounds then size up the drivers of
slow nets on the global route's, five times. What is left sits behind drivers that have no
stronger size: registers (``pfc_tx_time[118]/QN`` at 333 ps into a scan input 28 um away, whose
route goes 43 um south to M6 over partition 5 and back, since the strip under the notch at y 229
to 240 um has no horizontal room), the partitions' outputs, the kit's delay cells, and the
largest buffers, whose wires run far round (``BUFx24`` drivers, 30 nets over 100 ps).

Trials on leaf3's tree stage (scratch, 4 threads), each adding a step as the stage writes its
database: a buffer beside each such driver, or halfway to the farthest load behind the largest
buffers, and five more drive rounds. Repair on the routed parasitics itself, and the new buffers
put in with the router's incremental window open on routed parasitics, both stopped on
``[ERROR EST-0104] inconsistent parasitics state``; with placement parasitics inside the window,
as the stage's own repairs do, it ran.

========================================  ==========  ==========  ==========  ==========
figure (route stage, global route's RC)   leaf3       drv1        drv2        drv3
========================================  ==========  ==========  ==========  ==========
nets buffered (limit)                     none        113 (100)   143 (100)   11 (150)
data pins over 150 ps                     56          23          29          23
data pins over 100 ps                     628         185         163         563
hold WNS at FF                            -5.1 ps     -28.8 ps    -28.4 ps    -14.2 ps
hold TNS at FF                            -7.9 ps     -110.8 ps   -89.1 ps    -25.7 ps
setup WNS at SS                           +28.5 ps    +28.5 ps    +28.5 ps    +28.5 ps
========================================  ==========  ==========  ==========  ==========

drv2 adds hold repair after the buffers, which on placement parasitics found 6 endpoints and
left the global route's -28.4 ps. The hold misses are PFC inputs into their first registers
(``pfc_rx_time[984]``, ``pfc_rx_enable[58]``), whose nets got the new buffers. Fifteen of drv3's
23 pins are behind ``BUFx24`` repeaters, which the halfway buffer did not help. None of these is
in the flow: the routed top of make-signoff-1 (leaf3's flow) shows first what the detailed route
and the threshold-voltage ECO leave.

make-signoff-1: the whole flow by make from a clean clone
----------------------------------------------------------

``make THREADS=8 signoff`` ran in the clean clone of commit 22d14d9 in which make-part-3 had built
the partition (the partition's stages were up to date, so it started at its sign-off and the
top's synthesis). The partition's sign-off, run beside the top's stages, says SIGNOFF PASS with
28 groups (signoff-part-10, the same layout as signoff-part-9). The top's global route stage
gave leaf3's figures to the tenth of a picosecond (setup +28.5 ps, hold -5.1 ps, worst clock pin
62.0 ps at SS, 56 data pins over 150 ps, no overflow).

The detailed route took 2 h 41 min at 8 threads and ended with 22 violations after its passes 0
to 20 (29,990 after the first; grid3 in scratch 1,098 after the sixth; top-route-4 24). Passes 13
to 20 took about an hour while the count went from 53 to 22, and five of them worked on a single
thread (their cpu time equal to their elapsed time, up to 22 minutes):

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
pass   0       1       2       3       4       5       8       11      14      20
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
count  29,990  10,788  9,624   3,036   1,774   1,217   480     101     46      22
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Every one of the 22 lies at the notch's south edge (y 234.225 um) or under it: 16 spacing hits on
M5, M6 and M7 at y 231.6 to 234.2 um from x 368 to 520 um, most against the notch's obstruction,
and 6 shorts on M2 and M4 at x 367.7 to 379.0 um, y 231.5 to 233.9 um, three of them to VDD or
VSS. The notch starts in the middle of the channel above partition 5, so between that
partition's top edge (y 228.7 um) and the notch there are 5.5 um of rows, and the PFC pins of
the east edge reach y 233.6 um, so their registers and the east-west wires along that side of the
die share the strip. The same strip holds most of the data slew left after the route: the
threshold-voltage ECO starts from 66 data pins over 150 ps at SS on the extracted layout and
leaves 42, the worst ``part_rx_time[973]/SI`` at 313.9 ps and ``part_rx_enable[58]/QN`` at
312.4 ps, behind registers whose nets the global route took round through M6 over partition 5.

The router's late passes also met a second kind of spot, cleared by pass 20: 10 x 9 um of the
channel between rows 0 and 1 at x 498 to 508 um held about 120 cells, among them 20 ``BUFx12f``
pads of clock drops and 22 hold buffers. The tree has 1,167 drop pads and 352 tap pads, all
``BUFx12f``, each put at its drop's point and legalized around it.

===================================  =================  =====================
figure (extracted, flow's reports)   routed             threshold-voltage ECO
===================================  =================  =====================
setup WNS at SS                      +18.0 ps           +14.6 ps
hold WNS at FF                       -25.5 ps           -9.6 ps
hold at SS                           -5.6 ps            +10.3 ps
endpoints under 15 ps of hold        411                122
data pins over 150 ps at SS          66                 42
cells swapped                        0                  744
===================================  =================  =====================

The hold misses left are PFC inputs into their first registers (``pfc_rx_time[984]`` -9.6 ps,
``pfc_rx_enable[58]``, ``pfc_rx_time[962]``) and one arrival input. The final stage's layout is
in runs/uster_top_signoff1.png (flow/image.tcl at 700 pixels on its final database).

The top's sign-off (signoff-top-7) was cut short by the end of a session after its routing
group, and drc, mutants and levels were run again on the same layout with ``--only`` in a folder
of their own. Nineteen groups pass, among them equiv, rtl, bench, gatesim, mutants, coverage,
crossings, placement, power, parasitics, corners, grid and macros, and levels now passes, since
the partition under the top passes its own sign-off. Clock slew passes at every corner. Open:

=============  =================================================================================
group          make-signoff-1 at sign-off
=============  =================================================================================
slack          hold -9.2 ps at FF on 5 PFC inputs (``pfc_rx_time[984]``), setup met
clocks         port skew 86.1 ps at SS on 32 of 2,808 port registers (58.8 allowed)
electrical     42 data pins over 150 ps at SS (worst ``part_rx_time[973]/SI``, 313.9 ps)
routing        22 rule hits, all in the strip beside the notch
lvs            4 shorts, at the router's shorts in that strip
drc            M4.AUX.3 (2 markers in that strip) and M5.W.3 (2 at (365.48, 193.0) um)
ir             VDD 2.29% at a clock drop's pads in the south margin, VSS 1.99% (2% allowed)
=============  =================================================================================

The own checks on the same layout (own-checks-top-4): the scan shift of all 36 chains and the
four-state reset check pass. The top's clock slew check fails on 2 pins, the second stages of
the drops to partitions 6 and 7 at 88.3 and 84.5 ps at TT against 80 ps, on stage wires of 84 um.
The targets check fails on clk skew (143.3 ps at SS) and insertion (605.0 ps at SS). The
final-stage floorplan check lost the top's chains at the first hold buffer in a scan path, and now
traces through hold buffers. Flat timing fails on hold at FF, and the IR sum could not run
without the sign-off's report.

A whole channel under the notch, and the port registers' clock (notch1)
-------------------------------------------------------------------------

Make-signoff-1's sign-off (signoff-top-7) reads port skew over the limit at every corner::

    fail port_skew/func/SS/clk: 0.08607 ns (at most 0.0588), deq_desc[304]$_DFF_P_/CLK at 0.5651, mean 0.479; 32 of 2808 port registers over

On its global route (the flow's RC at SS) the port registers spread from 44 ps before to 70 ps
after their mean, and the late ones all sit behind the tree's far chains
(``repair_clock_leaves`` in flow/block_clock.tcl). The west margin's ``arr_drop_handle``
registers (x 8 to 55 um, y 234 to 238 um) hang on tap 9 through two ``clkbuf_leaf_far`` buffers
61 um apart, which take the clock from 476.6 ps at the tap's buffer to 567.2 ps at the leaf, and
the registers of dequeue lanes that placement put in the channel at y 119 um hang on their clock
gate in the south margin through a chain of 105 um over partition 1. The taps' and gates' pads
balance a bank's mean, so each chain leaves its registers about 60 ps after the rest of the bank,
and the bank's near registers early.

Trial notch1 changes three things on make-signoff-1's netlist and partition, from the floorplan
to the global route, at 8 threads:

* the notch's south edge moves from the middle of the row channel above partition 5 (y 234.2 um)
  to the north row's south edge (y 239.6 um), so that the PFC pins' registers and the wires
  along that side no longer share a 5.5 um strip with the notch's obstruction, where all 22 of
  make-signoff-1's router violations and most of its data slew lay. The L grows by 986 um2 to
  168,978 um2 (190,000 allowed);
* a clock net that gets a far chain gives its near loads as many buffers beside the driver
  (11 nets);
* the tree's pads, except the last of each chain, are ``BUFx4f`` instead of ``BUFx12f``, since a
  pad drives only the next one. Make-signoff-1's 1,519 pads were all ``BUFx12f`` and its worst
  VDD drop lay at a drop's pads in the south margin.

=============================================  ====================  ==============
figure (route stage, global route's RC)        make-signoff-1        notch1
=============================================  ====================  ==============
overflowed gcells                              0                     0
setup WNS at SS                                +28.5 ps              -4.8 ps
hold WNS at FF                                 -5.1 ps               -7.9 ps
port registers from their mean at SS           -44 to +70 ps         -32 to +32 ps
data pins over 150 ps at SS                    56                    2
worst register clock pin at TT                 55.5 ps               46.2 ps
clock buffers                                  2,577                 2,391
hold buffers at the tree stage                 3,770                 3,445
top's cell area                                7,796.9 um2           7,542.3 um2
=============================================  ====================  ==============

The setup miss is one clock gate's enable (``_23899_/ENA``), the next worst path has +32.4 ps,
and the hold misses are two PFC inputs (``part_rx_enable[59]`` -7.9 ps, ``part_rx_time[927]``
-1.9 ps), both of kinds that the threshold-voltage ECO trims. The changes were committed
(69f1c9e) and the whole flow started by make from them (make-signoff-2).
