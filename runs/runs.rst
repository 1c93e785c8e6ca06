Runs
====

Each row is one run of the flow or of the sign-off command on the tree at the commit named. Setup
and hold are at the slow and fast corner with ideal clocks, as placement reports them; overflow
and DRC counts start at routing. Cells are placed standard cells with buffers, area is standard
cell area.

.. list-table::
   :header-rows: 1
   :widths: 14 10 9 9 10 9 8 7 10 14

   * - run
     - level
     - stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
     - commit
   * - place-1
     - uster_part
     - placed
     - -2.4
     - -60
     - -7.0
     - --
     - --
     - 6,768
     - before b0e315a
   * - place-2
     - uster_part
     - placed
     - -75.8
     - -62,742
     - -2.4
     - --
     - --
     - 6,993
     - b0e315a
   * - place-3
     - uster_part
     - placed
     - -57.7
     - -48,160
     - -6.1
     - --
     - --
     - 6,950
     - 27cd448
   * - place-4
     - uster_part
     - placed
     - -11.8
     - -1,780
     - -6.1
     - --
     - --
     - 6,940
     - 04ee137
   * - top-place-1
     - uster_top
     - placed
     - +24.3
     - 0
     - +5.1
     - --
     - --
     - 6,743
     - 27cd448, release depth 2
   * - top-place-2
     - uster_top
     - placed
     - -45.7
     - -83
     - +6.4
     - --
     - --
     - 6,993
     - 04ee137, release depth 4
   * - route-2
     - uster_part
     - global route
     - -26.2
     - -5,621
     - +15.0
     - 0
     - --
     - 7,602
     - ddb87ac
   * - signoff-part-1
     - uster_part
     - routed, extracted
     - -40.3
     - -2,487
     - +11.4
     - 0
     - 434
     - 7,550
     - 75f3867

Other runs that decided something:

======================  ==========================================================================
run                     outcome
======================  ==========================================================================
release-depths          top cells 15,905, 17,105 and 19,419 at depths 2, 4 and 8 (commit 27cd448)
mutants-1 uster_part    24 of 30 caught over all modules (80%, 85% needed), control draw passed
mutants-1 uster_top     19 of 30 (63%) and 13 of 20 in control logic (65%, 70% needed)
mutants-3 uster_part    27 of 30 (90%) and 16 of 20 (80%), bench of commit "leave the refresh pairing
                        check's window edges out"
mutants-3 uster_top     29 of 30 (97%) and 18 of 20 (90%), same bench; 13.5 minutes on 10 cores
cts-1 uster_part        -2.0 ps setup, +14.8 ps hold, 30 ps skew, 75.9 ps worst clock slew; run by
                        hand on a copy of place-4 while the script was written
early-1 both levels     lock, placement and taps, exceptions, constrained and sdc pass (04ee137)
top-place-2 retimed     +0.8 ps worst setup on the same placement once the functional SDC stops
                        timing scan_out for setup (see the top placement record)
route-1 uster_part      global route: 0 overflowed gcells, -23.9 ps setup, +11.0 ps hold, 61.2%;
                        detailed route killed for lack of memory in pass 10, 7,292 violations after pass 9
                        (settings of 297426d)
top-clock trials A-E    scratch views; best (D, -no_insertion_delay): -4.5 ps setup, +14.0 ps
                        hold, 8,787 hold buffers, clk arrivals 416 to 696 ps (d95d6f3)
coverage-1 both levels  partition 100% lines, 100% branches; top 100% lines, 98.0% branches
                        (commit 297426d)
xcheck-1 both levels    FAIL on the synthesized netlists: pfc_tx_valid unknown from 74 ns, through
                        part_headroom's step register, which has no reset (commit 51281d1)
scan-shift-1 stand-ins  every chain intact and of the stitched length: partition 4 of 4, top 36
                        of 36 (netlists written from global-route and placed databases)
route-2 uster_part      routability-driven placement, tree without NDRs, M3 held back below the
                        SRAM band: router 35,342 violations after pass 0 (53,062 in route-1), 434
                        after 20 passes in 2 h 18 min at 12 threads, 11 GB (1a9c283 to 75f3867)
signoff-part-1          whole run on the routed partition: 22 groups pass; routing, drc, lvs,
                        slack, clocks fail, and record had no row yet; 26 minutes at -j 6 (75f3867)
top-clock trials F-G    views of route-2's global route; F (pins with the registers) stopped at
                        the hold buffer limit with -155.8 ps at partition inputs; G (pins hung by
                        their views, 7bc53bd) within 33 ps of target, hold repair stopped again
top-route-1 uster_top   global route on trial G's tree: 39 extra iterations to 0 overflow, setup
                        -441.2 ps and hold -188.2 ps before repair; still repairing at the end of
                        the session, so no detailed route (7bc53bd)
======================  ==========================================================================

Records: `partition placement <partition-placement.rst>`_, `partition clock tree
<partition-cts.rst>`_, `top placement
<top-placement.rst>`_, `release FIFO depth <release-depth.rst>`_, `mutants <mutants.rst>`_, `partition routing
<partition-route.rst>`_, `top clock tree trials <top-clock-trials.rst>`_.
