Stepping B on the partition
===========================

Stepping B raises the hold uncertainty to 10 ps and lowers the data transition limit to 100 ps,
with the clock tree, macros, pins and outline frozen (the Stepping B ECO record). The ECO stage is
flow/stepping_b.tcl (``make stepping-b-part``), in phases: the base extracted, the repairs, the
detailed route, then fill, GDS, SPEF and the timing views. Run stepb-part-1 read the partition's
base of record, vt-part-1 (the routed database that the base's final stage reads), copied into
this build's own folder, at 4 threads.

The base under the Stepping B constraints
-----------------------------------------

On the flow's extraction the base reads::

    stepping_b: base, extracted: setup 3.4 ps, hold 5.3 ps (fast) 15.1 ps (slow), 0 hold endpoints under 0 ps, 2648 slew violations, 0 capacitance violations

So hold already holds the 10 ps uncertainty at every corner (the base was repaired with a 15 ps
margin over its 5 ps), and what Stepping B asks of the partition is data slew: 2,648 pins over
100 ps at SS. The base's own repairs aimed at 100 ps on estimated parasitics, and the routed wires
came out longer.

The repairs
-----------

On the base's extraction, with placement estimates for the nets the repairs make, and with the
layout's cells locked::

    [INFO RSZ-0034] Found 743 slew violations.
    [INFO RSZ-0039] Resized 64 instances.
    [INFO RSZ-0038] Inserted 1023 buffers in 739 nets.
    stepping_b: data slew repaired, round 0: setup -11.8 ps, hold -0.6 ps (fast) 13.2 ps (slow), 1 hold endpoints under 0 ps, 3 slew violations, 0 capacitance violations
    stepping_b: round 0: 30 resized cells put back where they did not fit
    stepping_b: setup repaired: setup 0.7 ps, hold -0.6 ps (fast) 13.2 ps (slow), 1 hold endpoints under 0 ps, 3 slew violations, 0 capacitance violations
    [INFO RSZ-0032] Inserted 1 hold buffers.
    stepping_b: hold repaired: setup 0.7 ps, hold 3.2 ps (fast) 13.2 ps (slow), 0 hold endpoints under 0 ps, 3 slew violations, 0 capacitance violations

A resized cell that no longer fits in its place keeps its old size and is marked dont_touch, and
the next round buffers its net instead. The first form of the stage legalized the resized cells
with the placer and put back those it moved, which left 13 overlaps (DPL-0033), since their
neighbours had grown into the room; the stage now checks each row for overlap itself before any
legalizing. Setup repair took the 20 endpoints that the new buffers had pushed under 0 ps back to
+0.7 ps with 2 buffers and 3 flavour swaps.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - stepb-part-1, repaired
   * - data pins over 100 ps at SS
     - 2,648
     - 3 (estimates for the new nets)
   * - setup at SS
     - +3.4 ps
     - +0.7 ps
   * - hold at FF, 10 ps uncertainty
     - +5.3 ps
     - +3.2 ps
   * - cells added, resized, moved
     - --
     - 1,026, 36, 0 (1,062 of 1,531 allowed)
   * - hold buffers, share of cell area
     - 3,698, 3.57%
     - 3,699, 3.52%
   * - nets to route again
     - --
     - 6,787, of them 4,960 for M1 or M2 wires over a new or resized cell

The route
---------

The detailed router takes the repaired database with the wires of the 6,787 nets destroyed and
their guides from the incremental global route. Its first try stopped in the first pass::

    Completing 60% with 25061 violations.
    [ERROR DRT-1231] Pin u_queue.read_word\[1\]\[83\]$_DFF_P_/D does not have access point

and, before it, a trial on the same database at u_pfc_rx.deadline[1][166]/D. Neither net had been
touched by a repair. The stage now catches the stop, adds the pin's net to the nets routed again
and runs the phase again. The second try finished the first pass (39,807 violations, then 11,635
after the second) and stopped in the third on u_queue.tail[3][0]/SE. Each try costs the passes
before its stop: 15 to 28 minutes. Running pin access again on the repaired database changed none
of the access points of the 144,297 pins on nets that kept their wires, so the stops cannot be
foreseen from the access points alone; a pin whose kept wire ends inside the router's window
while its access points lie outside it is the cause read in the top ECO record, and scan flops'
pins are the ones seen at both levels.

Sign-off of the repaired database
---------------------------------

Sign-off's logic checks do not need the routed wires, so they were run on the repaired database
ahead of its route (signoff-b-part-1: ``signoff run signoff/uster_part_b.toml -D layout=repaired
--only equiv,frozen,structure,goals``)::

    PASS  structure    6 of 6 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  frozen       5 of 5 items passed, 85 s
    ERROR goals        1 of 2 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; it has cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted
    figures: eco_cells_changed=1062

Equivalence with the base's final netlist holds on all 206 outputs (the scan outputs among them),
7,939 registers and 1,168 macro inputs; logic, pins, outline, clock tree and placement are
unchanged, with 1,026 cells added and 36 resized as the stage counted. The goal on the outline
errs only because that run left the placement check out, which gives the figure. The hold
buffers' share, measured on the netlist that run wrote from the repaired database, is 3.52%
(3,699 BUFx2, 269.66 of 7,666.89 um2).

Not yet measured
----------------

Sign-off's timing, layout and deck checks, the extracted timing and slew after the route, and
equivalence and the frozen checks on the routed layout have not run, since no routed result
exists yet. The base's routing
is not clean (434 router violations under the SRAM row, being fixed separately), so routing, drc
and lvs results on Stepping B would carry the base's faults too, and are not the ECO's. The top's
ECO has not been tried; its constraints and configuration are written.
