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

The repaired database holds 1,062 changes of the 1,531 allowed (1,026 cells added, 36 resized,
none moved), and 6,787 nets to route again, 4,960 of them for M1 or M2 wires over a new or resized
cell.

The route
---------

The detailed router takes the repaired database with the wires of the 6,787 nets destroyed and
their guides from the incremental global route. It stopped three times on a pin without access,
once in the first pass of a trial and in the first and third passes of the next two tries::

    Completing 60% with 25061 violations.
    [ERROR DRT-1231] Pin u_queue.read_word\[1\]\[83\]$_DFF_P_/D does not have access point

The other two pins were u_pfc_rx.deadline[1][166]/D and u_queue.tail[3][0]/SE, all on scan
flops, and no repair had touched their nets. The stage now catches the stop, adds the pin's net
to the nets routed again and runs the phase again; each stop cost the passes before it, 15 to 28
minutes. Running pin access again on the repaired database changed none of the access points of
the 144,297 pins on nets that kept their wires, so the stops cannot be foreseen from the access
points alone. The cause read in the top ECO record fits: a kept wire that ends on a pin inside the
router's window while the pin's access points lie outside it.

The third try routed in 1 h 9 min at 4 threads (peak 9.0 GB), its ten passes leaving 39,806,
11,731, 9,190, 5,036, 3,732, 3,234, 2,745, 2,392, 2,164, 1,696 and at last 1,308 violations::

    figure: router_violations 1329

1,131 of them lie between y = 60 and 70 um, the band under the SRAM row where the base's own 434
are, and 198 elsewhere; 523 are EOL keep-out, 393 shorts, 147 metal spacing. The ECO's nets run
through that band to the read multiplexer as the base's do, and its ten passes did not clear it.

On the flow's extraction of the routed layout (finish phase)::

    stepping_b: after the ECO, extracted: setup -19.9 ps, hold 2.0 ps (fast) 13.2 ps (slow), 0 hold endpoints under 0 ps, 108 slew violations, 0 capacitance violations

The routed wires of the new buffers are longer than their placement estimates: setup misses by
19.9 ps (TNS -379.9 ps) on 34-stage paths from u_admit.u_hot[20] into excess_add_update, and 108
pins are still over 100 ps (worst 140.9 ps at place13328/A). A second round on these parasitics
is needed; the threshold-voltage swaps of the base's own ECO stage change no wire and could take
the setup miss, but were not tried.

.. list-table::
   :header-rows: 1

   * - figure
     - base, extracted
     - stepb-part-1, repaired (estimates)
     - stepb-part-1, routed and extracted
   * - data pins over 100 ps at SS
     - 2,648
     - 3
     - 108
   * - setup at SS
     - +3.4 ps
     - +0.7 ps
     - -19.9 ps
   * - hold at FF, 10 ps uncertainty
     - +5.3 ps
     - +3.2 ps
     - +2.0 ps
   * - cells added, resized, moved
     - --
     - 1,026, 36, 0
     - 1,026, 36, 0
   * - hold buffers, share of cell area
     - 3,698, 3.57%
     - 3,699, 3.52%
     - 3,699, 3.52%
   * - router violations
     - 434 (base's route)
     - --
     - 1,329
   * - clock skew at SS, worst clock slew
     - 36.6 ps, 78.6 ps
     - --
     - 36.7 ps, 75.6 ps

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

Sign-off of the routed layout
-----------------------------

signoff-b-part-2 ran the logic, layout, deck and timing checks and the goals on the finished
layout (``--only structure,equiv,frozen,crossings,placement,macros,grid,routing,drc,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``, 4 jobs); 12 passed and 7
failed::

    FAIL  slack        35 of 36 items passed, 193 s
            fail setup/func/SS: -0.019935 ns (at least 0), u_admit.u_hot[20]$_SDFF_PN0_/QN to u_admit.excess_add_update[3]$_DFF_P_/D; 40 of 16621 endpoints miss, by 0.3799 ns in all
    FAIL  electrical   7 of 13 items passed, 192 s
            fail slew/func/SS: 101 pins over; worst place13328/A 0.1409 ns (at most 0.1), wire18319/A 0.1228 ns (at most 0.1)
    FAIL  routing      2 of 29 items passed, 536 s
            fail opens: 6 of 52731 signal nets open: u_queue.g_sram[0].u_sram.u_write_gate.gated_clk (u_queue.g_sram[0].u_sram.u_write_gate.u_icg/GCLK on V1 at 29.781 65.385 um does not reach u_queue.g_sram[0].u_sram.u_macro/wclk), ...
    FAIL  lvs          5 of 7 items passed, 156 s
            fail shorts: 114 shorts: VDD to VSS to _06175_ to _06180_, _16291_ to net13622 to net13736, ...

Equivalence with the base's final netlist, the frozen logic, pins, outline, clock tree and
placement, structure, crossings, placement, macros, grid, corners, sdc, constrained, exceptions
and the change goal (1,062 of 1,531) pass. Hold passes at every corner with the 10 ps uncertainty
(+2.0 ps at FF, +7.6 ps at TT, +13.2 ps at SS). clocks fails as the base does, on the same 3
register clock pins at TT (62.6 ps against 60). The rest fails:

- setup -19.9 ps at SS on 40 endpoints and 101 data pins over 100 ps at SS, as the finish phase
  read them;
- routing: 1,386 router violations as sign-off reads them against the base's 433, and 6 SRAM
  clock nets open (five write clocks and SRAM 2's read clock, their non-default double-width
  rule). Only one of the 16 such nets had lost its wires in the repair phase; the router tore up
  the others where violations touched them in the band under the SRAM row and left them
  unfinished. parasitics fails on the same 6 nets;
- lvs: 114 shorts against the base's 26, and the 6 opens; drc: 86 markers in 6 rules against
  43, all in the same spots under the SRAM row but one near (18, 22) um.

The base's routing is not clean (434 router violations, 26 shorts and 43 deck markers under the
SRAM row, being fixed separately), so part of the routing, drc and lvs failures is the base's;
the growth from 433 to 1,386 violations, the opens and the new shorts are the ECO's.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base (signoff-part-6, Stepping B limits not applied)
     - Stepping B (signoff-b-part-2)
   * - setup at SS
     - +3.4 ps
     - -19.9 ps, 40 endpoints
   * - hold at FF / TT / SS
     - +10.3 / +16.2 / +20.1 ps (5 ps uncertainty)
     - +2.0 / +7.6 / +13.2 ps (10 ps uncertainty)
   * - data pins over the limit at SS
     - 0 over 150 ps
     - 101 over 100 ps
   * - router violations, shorts, opens
     - 433, 26, 0
     - 1,386, 114, 6
   * - deck markers
     - 43
     - 86
   * - cells placed, changed
     - 51,034
     - 52,060, 1,062 changed

Hold buffers take 3.52% of the standard-cell area (``make hold-share-part``: 3,699 BUFx2, 269.66
of 7,666.89 um2, the same area as sign-off's cell_area_um2), under the 8% limit.

What failed or went unchecked
-----------------------------

Stepping B is not met on the partition. What is needed next: a second round on the routed and
extracted layout for the 40 setup endpoints and 101 slew pins (threshold-voltage swaps, which
change no wire, may serve for setup), and a route that does not tear up the SRAM clock nets,
perhaps by keeping the nets under the SRAM row out of the ECO, or by locking their wires. The
finish and view phases ran by hand on the routed database (the stage's phases one by one, as
make runs them), since the stage script changed between phases: the route phase's retry and the
finish phase's supply fix (the 14 cells whose resizing was put back were dont_touch, which
global_connect skips, and their 28 supply pins stayed unconnected on the first try of the
finish phase). Sign-off's rtl, gatesim, power, ir, antenna and function checks were not run on
Stepping B. The top's ECO was not tried, since the partition's did not succeed; its constraints
and configuration are written and validate.

On the signed-off base (stepb-part-2)
-------------------------------------

``make THREADS=8 stepping-b-part`` and ``make THREADS=8 signoff-b-part`` ran in the clean clone
of make-part-2 (commit 3daa26a, the flow of 4035d10), through make's phases without a hand step,
in 37 min 51 s and 35 min 36 s. The base had 1,432 data pins over 100 ps on its extracted
layout, setup +10.4 ps and hold +7.2 ps at FF with the 10 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - stepb-part-1 (on vt-part-1)
     - stepb-part-2 (on make-part-2)
   * - cells changed (added, resized)
     - 1,062 (1,026, 36)
     - 591 (575, 16)
   * - nets routed again (all, of them for the cover rule)
     - not recorded
     - 3,951, 2,934
   * - router violations after the route, tries
     - 1,386
     - 59, two tries (the first stopped on a pin without access, DRT-1231)
   * - setup at SS, endpoints
     - -19.9 ps, 40
     - -4.6 ps, 8
   * - hold at FF / TT / SS (10 ps uncertainty)
     - +2.0 / +7.6 / +13.2 ps
     - +3.8 / +11.5 / +17.5 ps
   * - data pins over 100 ps at SS
     - 101
     - 52, worst 109.7 ps
   * - shorts, opens
     - 114, 6 SRAM clock nets
     - 14, SRAM 4's write-clock net
   * - DRC markers
     - 86
     - 6 in 3 rules (M4 bend and spacing)
   * - hold buffers' share
     - 3.52%
     - 3.53%

Sign-off (signoff-b-part-3) passes 21 groups, among them equiv, frozen (no change to logic,
pins, outline, clock tree or placement), goals (591 changed against 1,531), clocks, gatesim,
rtl, ir, power and mutants. It fails on slack, electrical, routing, parasitics, lvs and drc as
above, and on record, since runs/signoff.csv has no Stepping B row yet. The route's violations
lie at x 54 to 77 um, y 16 to 22 um, just above the band held free along the pins. What is
needed next is unchanged: a route that keeps the SRAM clock nets, and a second round on the
extracted layout for the last setup endpoints and slew pins.

The changed nets alone routed again (stepb-part-3, stepb-part-4)
----------------------------------------------------------------

The repair phase of stepb-part-2 destroyed the wires of 3,951 nets: 1,017 whose pins changed or
that reach a new or resized cell, and 2,934 more only because an M1 or M2 piece of theirs, or a
via down to M2, lay within 0.1 um (100 database units) of a new or resized cell. The router
routed those 2,934 whole again from the base's guides, and changed 1,941 of the nets that had
kept their wires too. That cover rule, not the repairs, cost the slew: of the 52 pins over 100 ps
at SS in signoff-b-part-3, 45 were on 10 nets that only the cover rule had taken down, 6 on the
net of a resized cell and 1 on a net that kept its wires::

    _56834_/B                             100.0  109.7   -9.7 (VIOLATED)    net11015, cover rule
    _46944_/A2                            100.0  106.5   -6.5 (VIOLATED)    net8783, cover rule
    place10932/A                          100.0  106.2   -6.2 (VIOLATED)    net10933, cover rule

No pin on the 981 nets that the repairs made or split broke the limit after the route. The cover
rule is gone: only nets whose pins changed, or that reach a new or resized cell, lose their wires
(1,019 in both runs, and net13621 after the router stopped on it with DRT-1231, as in
stepb-part-2). A kept wire over an access point of a new cell is left to the router, which moves
it where it conflicts. Setup is now repaired to a margin of 5 ps on the estimates, which took 2
buffers and a few flavour swaps (4 endpoints under 5 ps, +5.3 ps after; 593 cells changed).

Stepb-part-3 also held the 16 SRAM clock nets (the only nets with a non-default rule) as special
nets, with their shapes copied into special wires, so that the router could not tear them up. Its
passes went from 9,673 violations to 10 by pass 16 and stayed there to pass 20, all in the band
above the south pins (x 50 to 80 um, y 10 to 30 um), where 151 of the 577 new cells stand. The
router then crashed while writing its result back::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

``pin_access`` alone on the same database crashed the same way, and ran through when the
preferred access points of the held nets' pins were cleared first: the router keeps stale access
points on the pins of special nets. The write-back also destroys every wire that is not FIXED,
the regular wires of special nets among them, so a hold of this kind needs the held wires put
back after the route, which the stage does not do yet. Stepb-part-4 holds nothing, compares the
SRAM clock nets' wires before and after the route, and gives the router 30 passes, since the
last 10 violations of stepb-part-3 held through five passes and the base's route cleared its
last 3 only in pass 18.

Stepb-part-4 (``make THREADS=4 stepping-b-part``, 1 h 9 min, of which 7 min for the stopped
first try and 45 min for the route) left 1 router violation::

    9736, 2191, 1810, 836, 512, 394, 297, 271, 238, 181, 115, 61, 50, 50, 11, 11, 7, 7, 7, 3, 1, 1, ...
    violation type: Metal Spacing
            srcs: net:VSS net:net19585
            bbox = (76.4850, 19.4560) - (76.5000, 19.4570) on Layer M3
    stepping_b: the router changed the wires of u_queue.g_sram\[2\].u_sram.u_write_gate.gated_clk
    stepping_b: the router changed the wires of u_queue.g_sram\[4\].u_sram.u_write_gate.gated_clk
    stepping_b: after the ECO, extracted: setup -12.0 ps, hold 3.5 ps (fast) 17.8 ps (slow), 0 hold endpoints under 0 ps, 10 slew violations, 0 capacitance violations

The router changed SRAM 4's write clock in its first passes (no violation lies above y = 30 um
from pass 5 on). Against the repaired database it moved the M3 jog at the gate's GCLK pin one
track east (x 56.097 to 56.133 um) and dropped the net's double-width M5 trunk (x 56.1 to
56.148 um, y 65.46 to 98.82 um) up to the SRAM's pin, keeping only the via pads at its ends:
sign-off finds the net open and two M5 stubs under the minimum area at (56.1, 65.5) and (56.1,
98.8) um. SRAM 2's write clock had its jog moved the same way and kept its trunk. Two nets that kept
their wires through the repair phase (net12071, net13038) were moved by the router onto M5 beside
SRAM 4's read clock, and break the LEF spacing to its double-width wire there, which the router
does not report.

Setup got worse. The worst path, from ``u_admit.threshold[4]`` to ``u_admit.bound[0][101]``,
runs through three new buffers, and its loss is on a new net: ``wire19216`` (BUFx16f) drives 32
loads, and the wire delay to the AND5 on it is 35 ps longer on the extracted wires than on the
estimates (48.6 ps to 83.5 ps at the AND5's output, the same 3.0 fF load). The figure the repair
phase printed was also optimistic, since it does not estimate again after legalizing the new
cells (up to 18.8 um moved): with the estimates taken again at the final placement over the
base's extraction, that endpoint reads -3.0 ps, against the +5.3 ps printed.
The slew pins fell to 10 (worst 103.0 ps), 6 of them on the net of ``u_admit.a2_hot[3]``, whose
loads include a resized cell.

Sign-off (signoff-b-part-4, ``make signoff-b-part``, 32 min) passes 22 groups, among them
equiv (206 outputs, 7,679 registers, 1,168 macro inputs), frozen (593 cells changed, none moved
or removed), goals, clocks, rtl, gatesim, bench, mutants and ir. Hold passes with the 10 ps
uncertainty at every corner. DRC has no judged marker left, and failed only for its pending row,
which is removed. Open::

    OPEN  slack        fail setup/func/SS: -0.011963 ns (at least 0), u_admit.threshold[4]$_DFF_P_/QN to u_admit.bound[0][101]$_DFF_P_/D; 9 of 16101 endpoints miss, by 0.05068 ns in all
    OPEN  electrical   fail slew/func/SS: 10 pins over; worst _55615_/A 0.103 ns (at most 0.1)
    OPEN  routing      fail opens: 1 of 51426 signal nets open: u_queue.g_sram[4].u_sram.u_write_gate.gated_clk
                       fail rules/Metal_Spacing/M3: 1 ... VSS and net19585 at 76.493 19.456 um
                       fail rules/Metal_Spacing/M5: 2 ... net12071 and u_queue.g_sram[4].u_sram.read_clk at 55.602 66.083 um, ...
                       fail rules/Min_Area/M5: 2 ... u_queue.g_sram[4].u_sram.u_write_gate.gated_clk at 56.124 65.484 um, ...
    OPEN  lvs          fail opens: 1 of 51428 nets open: u_queue.g_sram[4].u_sram.u_write_gate.gated_clk
    OPEN  parasitics   fail SS: 1 of 51426 loaded nets have no or partial parasitics

.. list-table::
   :header-rows: 1

   * - figure
     - stepb-part-2, signoff-b-part-3
     - stepb-part-4, signoff-b-part-4
     - stepb-part-5, signoff-b-part-5
   * - cells changed (added, resized)
     - 591 (575, 16)
     - 593 (577, 16)
     - 679 (577, 102 with the 90 flavour swaps)
   * - nets that lose their wires in the repair phase
     - 3,951
     - 1,019
     - 1,019
   * - nets with other wires than the base's (sign-off's nets_rerouted)
     - 6,304
     - 3,215
     - 3,215
   * - router's first pass, last pass
     - 22,032, 59 (11 passes)
     - 9,736, 1 (29 passes)
     - the same route
   * - setup at SS, endpoints
     - -4.6 ps, 8
     - -12.0 ps, 9
     - +1.4 ps
   * - hold at FF / TT / SS (10 ps uncertainty)
     - +3.8 / +11.5 / +17.5 ps
     - +3.5 / +11.8 / +17.8 ps
     - +3.5 / +11.8 / +17.8 ps
   * - data pins over 100 ps at SS
     - 52, worst 109.7 ps
     - 10, worst 103.0 ps
     - 1, 101.4 ps
   * - routing rule hits, shorts, opens
     - 63, 14, SRAM 4's write clock
     - 5, 0, SRAM 4's write clock
     - 5, 0, SRAM 4's write clock
   * - judged DRC markers
     - 6
     - 0
     - 0
   * - hold buffers' share
     - 3.53%
     - 3.53%
     - 3.53%

Threshold-voltage swaps on the routed layout (stepb-part-5)
-----------------------------------------------------------

The kit's three flavours of a cell share one layout (flow/vt_eco.tcl), so the setup and slew
that the routed wires took can be given back without routing again. A swap phase now runs between
the route and the finish phase: it extracts the routed database, takes every LVT cell on the
paths that miss setup at SS (registers and clock cells aside) to SLVT, then the drivers of the
pins over 100 ps, and keeps a swap only where hold stays met at both corners. The finish phase
makes the swaps before it fills. On stepb-part-4's routed database (the phases swap, finish and
views run by hand, as make runs them, since the changed stage would have had make build the
whole ECO again)::

    stepping_b: routed, extracted: setup -12.0 ps, hold 3.5 ps (fast) 17.8 ps (slow), 0 hold endpoints under 0 ps, 10 slew violations, 0 capacitance violations
    stepping_b: setup swaps: setup 1.4 ps, hold 3.5 ps (fast) 17.8 ps (slow), 0 hold endpoints under 0 ps, 10 slew violations, 0 capacitance violations
    stepping_b: slew swaps: setup 1.4 ps, hold 3.5 ps (fast) 17.8 ps (slow), 0 hold endpoints under 0 ps, 1 slew violations, 0 capacitance violations
    figure: vt_swaps 90

88 swaps on the 9 failing paths and 2 slew drivers (one of them the register
``u_admit.a2_hot[3]``, whose net carried 6 of the 10 pins). The last pin, ``_73972_/B`` at
101.4 ps, is driven by an RVT NOR2 (``_73971_``), which a swap from LVT to SLVT does not reach.

Sign-off of the swapped layout (signoff-b-part-5, ``signoff run signoff/uster_part_b.toml -j 4
--out build/signoff/stepping_b/uster_part``, the command of ``make signoff-b-part``, run directly
because make would have built the ECO again for the changed stage) passes 23 groups: slack at
every corner (setup +1.4 ps at SS, hold +3.5 ps at FF), equiv and frozen with the swaps, goals
(679 changed against 1,531), DRC, rtl, gatesim and mutants among them. Its verdict is FAIL only
because nothing failed under the slack row of the pending list any more, and that row is
removed. Open::

    OPEN  electrical   fail slew/func/SS: 1 pins over; worst _73972_/B 0.1014 ns (at most 0.1)
    OPEN  routing      fail opens: 1 of 51426 signal nets open: u_queue.g_sram[4].u_sram.u_write_gate.gated_clk
    OPEN  lvs          fail opens: 1 of 51428 nets open: u_queue.g_sram[4].u_sram.u_write_gate.gated_clk
    OPEN  parasitics   fail SS: 1 of 51426 loaded nets have no or partial parasitics

Open after stepb-part-5
-----------------------

Stepping B is still not met on the partition: one data pin at 101.4 ps and SRAM 4's write clock
remain, with the routing rule hits around it. Three fixes are needed next, none of them tried
yet. The swap phase must also take RVT cells one flavour faster, as flow/vt_eco.tcl does, for
the last slew pin. The SRAM clock nets must be kept out of the router's reach, either as special
nets with their pins' preferred access points cleared and their wires put back after the route,
or by leaving their neighbourhood under the SRAM row out of the ECO. The repair phase should
estimate the new nets again after legalizing them, so that fewer swaps are needed after the
route. The top's ECO was not run.

Held wires and RVT swaps (stepb-part-6 to stepb-part-8)
-------------------------------------------------------

The detailed router reads a net as fixed when the first path of its wire has the FIXED type. It
does not rip up a fixed net where a violation touches it, and its write-back skips the net, so
the net's wire stands exactly as read. Once any net is fixed, the passes that would rip up every
net in a window rip up only the nets without wires. The route phase now holds the nets that kept
their wires in this way. A single-point FIXED path is put ahead of each held net's wire, which is
parked in the net's global wire meanwhile, and after the route the wire is put back from there.
Every held wire is then compared with the wire before the route, opcode by opcode, and any
difference fails the stage (the database is kept as routed_rejected.odb). The 16 SRAM clock nets
are always held. The others can be left free for the router to move (``STEPB_HOLD`` in
mk/stepping_b.mk), which the band above the south pins needs:

.. list-table::
   :header-rows: 1

   * - run, ``STEPB_HOLD``
     - nets held, free
     - router violations after passes 5 and 15, and at the end
   * - stepb-part-6, all
     - 50,385, 0
     - 675, 331, stopped after pass 21 (323)
   * - stepb-part-7, clear (M1 or M2 over a changed cell)
     - 48,829, 1,555
     - 525, 81, 71
   * - stepb-part-8, near (M1 to M4 within 1 um of a changed cell)
     - 32,591, 17,793
     - 308, 3, 3

With every net held, the new nets in the band (x 50 to 80 um, y 10 to 40 um, where 151 of the
577 new cells stand) had no room, and 210 of the 331 violations at pass 15 were shorts.
Stepb-part-8 is the stage's default (``STEPB_HOLD = near``, ``STEPB_HALO = 1.0``). Its route stopped once in
its first pass on the scan enable pin of ``u_admit.guaranteed[1][76]`` (DRT-1231, net13621, as in
stepb-part-4) and took 37 min on the second try, and the whole make 61 min at 4 threads. It left
3 violations, all spacing to the supply rails at x 76.5 um, where stepb-part-4 left its last one::

    violation type: Metal Spacing
            srcs: net:_17174_ net:VSS
            bbox = (76.4850, 18.3430) - (76.5000, 18.3440) on Layer M3
    violation type: Metal Spacing
            srcs: net:VSS net:net11020
            bbox = (76.4850, 20.5030) - (76.5000, 20.5040) on Layer M3
    violation type: Metal Spacing
            srcs: net:VDD net:net10833
            bbox = (76.5800, 20.2320) - (76.6840, 20.2380) on Layer M4

No held wire changed in stepb-part-7 or stepb-part-8, and the SRAM clock nets, SRAM 4's write
clock among them, are as in the base.

The swap phase now takes a cell one flavour faster, RVT to LVT or LVT to SLVT, in up to two
rounds for the setup paths and two for the slew drivers, each kept only where hold stays met at
both corners. In stepb-part-7 it took ``_73971_`` from RVT to LVT, which cleared ``_73972_/B``::

    stepping_b: routed, extracted: setup -13.3 ps, hold 3.4 ps (fast) 17.9 ps (slow), 0 hold endpoints under 0 ps, 14 slew violations, 0 capacitance violations
    stepping_b: setup swaps, round 0, 95 kept: setup 1.6 ps, hold 3.4 ps (fast) 17.9 ps (slow), 0 hold endpoints under 0 ps, 14 slew violations, 0 capacitance violations
    stepping_b: slew swaps, round 0, 5 kept: setup 1.6 ps, hold 3.4 ps (fast) 17.9 ps (slow), 0 hold endpoints under 0 ps, 0 slew violations, 0 capacitance violations

In stepb-part-8 the route differs, and one pin is left::

    stepping_b: routed, extracted: setup -11.9 ps, hold 3.3 ps (fast) 17.8 ps (slow), 0 hold endpoints under 0 ps, 8 slew violations, 0 capacitance violations
    stepping_b: setup swaps, round 0, 80 kept: setup 1.5 ps, hold 3.3 ps (fast) 17.8 ps (slow), 0 hold endpoints under 0 ps, 8 slew violations, 0 capacitance violations
    stepping_b: slew swaps, round 0, 2 kept: setup 1.5 ps, hold 3.3 ps (fast) 17.8 ps (slow), 0 hold endpoints under 0 ps, 1 slew violations, 0 capacitance violations

``_52412_/A`` reads 101.7 ps at SS. Its net (net11092, free in the route) runs 41 um from its
driver ``place11093`` (BUFx5) to five loads, and the driver is already SLVT. Taking the buffer
ahead of it and the launching register to SLVT as well gained 0.2 ps, and all five loads at RVT
0.8 ps, so no flavour swap reaches this pin. A larger buffer there, or a margin for the free nets
in the repair phase, is needed.

Sign-off of stepb-part-7 and stepb-part-8
-----------------------------------------

Both were signed off with the command of ``make signoff-b-part`` run directly, each in its own
clone (signoff-b-part-6 on stepb-part-7, signoff-b-part-7 on stepb-part-8). In both, SRAM 4's
write clock is whole and has its parasitics, and equiv, frozen, goals, slack at every corner,
clocks, macros, gatesim and rtl pass. Stepb-part-7 passes electrical, but its 71 router
violations read as 28 shorts (lvs), 94 routing rule hits and 4 judged DRC markers (M4.S.1). On
stepb-part-8, lvs passes with no short and no open, and what is left is::

    OPEN  electrical   fail slew/func/SS: 1 pins over; worst _52412_/A 0.1017 ns (at most 0.1)
    OPEN  routing      Corner Spacing/M2: _02262_ and net9456 at 100.323 12.015 um
                       Corner Spacing/M2: _27026_ and net8354 at 59.895 45.189 um
                       Corner Spacing/M2: net11221 and net19532 at 11.561 27.171 um
                       Metal Spacing/M5: net12071 and u_queue.g_sram[4].u_sram.read_clk at 55.602 66.083 um
                       Metal Spacing/M5: net12967 and u_queue.g_sram[4].u_sram.u_write_gate.gated_clk at 56.178 66.636 um
                       Metal Spacing/M5: net13038 and u_queue.g_sram[4].u_sram.read_clk at 55.494 66.155 um
                       Metal Spacing/M5: net19461 and u_queue.g_sram[4].u_sram.u_write_gate.gated_clk at 56.124 65.435 um
                       Metal Spacing/M3: VSS and _17174_ at 76.493 18.343 um
                       Metal Spacing/M3: VSS and net11020 at 76.493 20.504 um
                       Metal Spacing/M4: VDD and net10833 at 76.632 20.235 um
                       Corner Spacing/M4: _18705_ and net19444 at 92.311 17.940 um
    FAIL  drc          fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (76.63, 20.23) in uster_part, (76.63, 20.24) in uster_part

The four M5 hits lie beside SRAM 4's read and write clocks, where free nets (net12071, net12967,
net13038) and a new one (net19461) were routed next to the held double-width wires. Sign-off
holds them to the LEF's spacing for a wire of that width, and the router, which reported none of
them, does not. Stepb-part-4 had the first two already, and the write clock's trunk was missing
then. The corner spacing hits were not reported by the router either. The DRC marker is the
router's M4 violation to VDD.

.. list-table::
   :header-rows: 1

   * - figure
     - stepb-part-5, signoff-b-part-5
     - stepb-part-7, signoff-b-part-6
     - stepb-part-8, signoff-b-part-7
   * - nets held, free in the route
     - none held
     - 48,829, 1,555
     - 32,591, 17,793
   * - router violations
     - 1
     - 71
     - 3
   * - setup at SS after the swaps
     - +1.4 ps
     - +1.6 ps
     - +1.5 ps
   * - hold at FF / TT / SS (10 ps uncertainty)
     - +3.5 / +11.8 / +17.8 ps
     - +3.4 / +11.5 / +17.9 ps
     - +3.3 / +11.7 / +17.8 ps
   * - flavour swaps (to LVT, to SLVT)
     - 90 (0, 90)
     - 100 (4, 96)
     - 82 (3, 79)
   * - data pins over 100 ps at SS
     - 1, 101.4 ps
     - 0
     - 1, 101.7 ps
   * - SRAM clock nets open
     - 1
     - 0
     - 0
   * - shorts, routing rule hits, judged DRC markers
     - 0, 5, 0
     - 28, 94, 4
     - 0, 11, 2
   * - nets with other wires than the base's
     - 3,215
     - 1,542
     - 2,962
   * - cells changed
     - 679
     - 687
     - 670
   * - hold buffers' share
     - 3.53%
     - 3.53%
     - 3.53%

Signoff-b-part-7 gave SIGNOFF FAIL with 23 groups passed. Besides the open rows it failed drc,
which had no pending row, and lvs and parasitics, whose rows no longer had anything under them.
The pending list now holds drc, electrical, routing and record for Stepping B.

What failed or went unchecked
-----------------------------

Stepping B is still not met on the partition. The SRAM clock nets stand as in the base, and the
RVT to LVT step works, but the route has to keep other nets away from the double-width clock
wires at the LEF's wide-wire spacing, which the router does not apply to them. Blockages along
the held clock wires for the route, or holding every net near them, may serve. The last slew pin
needs a larger driver or a slew margin for the free nets in the repair phase. Neither was tried.
The route phase's figures (nets held, held wires changed) are overwritten in
reports/stepping_b.figures by the finish phase's stage report, so they were read from the route
log. Stepb-part-6 was stopped after pass 21, since it could not converge. ``make signoff-b-part``
must be given the stage's own ``STEPB_BASE_PART``, or the changed input hash has it build the
stage again. Run so in stepb-part-7's clone, it was stopped in the route, and it left that run's
outputs as they were but its route logs overwritten. The hold-buffer share (3.53%) was measured
with the command of ``make hold-share-part`` on each netlist. The top's ECO was not run.

Wide-wire blockages and a slew margin for the free nets (stepb-part-9)
----------------------------------------------------------------------

The detailed router reads each path of a routed net at the layer's own width and ignores the
rule that the path names. To it, the held double-width M5 wires of the SRAM clock nets are 24 nm
wide, so it keeps 24 nm beside them, where the M5 spacing table asks 72 nm from a wire wider than
25 nm. The route phase now covers each wide segment of a net with a non-default rule by a routing
blockage, grown on every side by the extra spacing its width needs (48 nm on M5), and removes the
blockages before the database is written. The held clock wires under them are FIXED, so the
router does not check them against the blockages. The partition has 10 such segments (the eight
write clocks' M5 trunks, SRAM 4's read clock and a second M5 piece of SRAM 0's write clock). The
nets' M3 segments are 36 nm wide, which the M3 rules still treat as narrow.

The route's figures (nets held and free, held wires changed, router violations, blockages) are now
kept in reports/stepping_b.figures. The finish phase reads the file before the stage report
rewrites it and appends the earlier lines after the report's own.

Stepb-part-9 (``make stepping-b-part`` in its clean clone, at 4 threads) also carried two trials
that are not kept in the stage:

- The repair phase repaired every net that the route would route again or leave free (18,522
  with ``STEPB_HOLD=near``) to a 10% slew margin, with every other net dont_touch, after the usual
  5% rounds. On stepb-part-8, ``_52412_/A`` had read 93.9 ps on the base's extraction and
  107.0 ps on the routed one with its driver at LVT, so the 5% margin had left it alone. The
  trial took 424 buffers in 278 nets. A 15% margin took 925 and broke the change budget (1,546
  against 1,504).
- A touchup phase after the route checked the routed layout with the router's checker on two
  gcell grids, kept the 56 markers found on both, and freed their nets and every held net within
  1 um of them (714 nets) for a second route. It was stopped in its second pass (66 violations
  after the first) for lack of time, and the swap, finish and view phases were run by hand on the
  route's database.

The route stopped once on net13621 (DRT-1231), as before, and took 55 min on its second try::

    stepping_b: 26611 nets held, 23483 free over changed cells
    stepping_b: 10 blockages along wide wires
    14256, 2923, 2370, 1078, 628, 473, 357, 282, 220, 220, 147, 142, 84, 76, 37, 30, 30, 164, 45, 32, 32, 21, 21, 21, 107, 56, 56
    stepping_b: routed, extracted: setup -20.6 ps, hold 1.1 ps (fast) 11.4 ps (slow), 0 hold endpoints under 0 ps, 9 slew violations, 0 capacitance violations
    stepping_b: slew swaps, round 1, 1 kept: setup 0.7 ps, hold 1.1 ps (fast) 11.4 ps (slow), 0 hold endpoints under 0 ps, 4 slew violations, 0 capacitance violations

Sign-off (signoff-b-part-8, ``--only routing,electrical,slack,lvs,parasitics,goals,frozen,equiv``)
finds no M5 spacing hit beside the clock wires and no corner spacing hit, and its 56 routing rule
hits are the router's own 56. Equiv, frozen, slack at every corner and parasitics pass::

    OPEN  electrical   fail slew/func/SS: 4 pins over; worst _54084_/C1 0.1006 ns (at most 0.1), _54080_/B 0.1006 ns (at most 0.1)
    OPEN  routing      fail rules/Short/M2: 11 in ...: _01998_ and _02251_ at 76.500 21.177 um, _08636_ and net8875 at 66.015 20.331 um, ...
    FAIL  lvs          fail shorts: 11 shorts: VDD to net11493 to net19989 to net8559, _18307_ to net19631, net10833 to net8747, ...

The margin did not pay. Its buffers raised the free nets from 17,793 to 23,483, and the router
left 56 violations against 3, all beside the supply stripes at x 54.8, 65.7 and 76.5 um between
y 16 and 27 um (14 shorts, 30 end-of-line, 10 spacing, 2 cut spacing). After the swaps 4 data pins
were still over 100 ps (worst ``_54084_/C1`` at 100.6 ps) against 1, and setup needed 131 swaps
against 82.

.. list-table::
   :header-rows: 1

   * - figure
     - stepb-part-8, signoff-b-part-7
     - stepb-part-9, signoff-b-part-8
   * - cells changed (sign-off's count, with the swaps)
     - 670
     - 1,144
   * - nets held, free in the route
     - 32,591, 17,793
     - 26,611, 23,483
   * - router violations
     - 3
     - 56
   * - routing rule hits (M5 beside the clock wires, corner spacing)
     - 11 (4, 4)
     - 56 (0, 0)
   * - shorts
     - 0
     - 11
   * - setup at SS after the swaps
     - +1.5 ps
     - +0.7 ps
   * - hold at FF / TT / SS (10 ps uncertainty)
     - +3.3 / +11.7 / +17.8 ps
     - +1.1 / +5.8 / +11.4 ps
   * - flavour swaps
     - 82
     - 131
   * - data pins over 100 ps at SS
     - 1, 101.7 ps
     - 4, 100.6 ps
   * - hold buffers' share
     - 3.53%
     - 3.51%

The violations at the stripes have one cause. Each via stack from the M2 rails to an M5 stripe
lands on M3 with a pad 90 nm wide (VIA23_1_3_36_36, under a DRCFILL patch of the base of the same
size), which leaves 15 nm to the next M3 track where 18 nm are needed. Near the stack that track
can't cross a rail, and the M4 track beside the rail passes 6 nm from the stack's M4 pads. A free
net that the router moves onto them stays there through its last passes (stepb-part-8's 3
violations at x 76.5 um, and the DRC markers at (76.63, 20.23) um). The stripes and their vias
belong to the frozen base, so the stage can only keep nets off those tracks.

The four corner spacing hits of stepb-part-8 each lie between a held net and a net the router
routed, and no pass of that route reported them. The router's checker, run on stepb-part-8's
routed database, finds them with the held nets FIXED as well as with them routed, so their cause
lies in the router's passes and was not found. Stepb-part-9 has none.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping B is still not met on the partition. The stage as committed has the blockages and the
kept figures but neither trial, and it has not been run as a whole. The last slew pin needs a larger driver, or a margin for the
long free nets only. The stripes' M3 and M4 tracks need keeping clear of free nets in the route.
Signoff-b-part-9 (``--only placement,goals,drc``) passes placement and finds 2 M4.S.2 markers
at (54.64, 26.22) um, at the router's M4 violation between ``_11067_`` and net19804. In each of
the two runs goals erred for lack of the other's figure (die area, cells changed), as in
signoff-b-part-1, and the change itself (1,144) is under the 1,531 allowed. Clocks, rtl, gatesim
and the other groups were not run on stepb-part-9. The hold-buffer share (3.51%, 3,616 buffers) was measured with the command of
``make hold-share-part``. The top's ECO was not run.

Stepping B on the top
---------------------

Run stepb-top-1 is the first run of the top's stage. It ran on the top of make-signoff-1 (commit
22d14d9), the only top routed on the current flow, in a scratch build of its own. That top is not
the top of record, so the figures below describe the stage, not a delivered layout. The
partitions' views were those of stepb-part-2, whose base make-part-2 is byte for byte the
make-part-3 under make-signoff-1's top. The stage was started at 4 threads by::

    make THREADS=4 STEPB_BASE_TOP=<make-signoff-1's top> \
      -o build/uster_part/stepping_b/uster_part_slow.lib stepping-b-top

Without ``-o``, make builds the partition's stage again first, because flow/stepping_b.tcl is
among its hashed inputs and has changed since those views were written.

The base under the Stepping B constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the flow's extraction::

    stepping_b: base, extracted: setup 14.6 ps, hold -14.6 ps (fast) 5.3 ps (slow), 16 hold endpoints under 0 ps, 3339 slew violations, 0 capacitance violations

Hold misses by 14.6 ps at FF on 16 endpoints (the base's own -9.6 ps with 5 ps of uncertainty).
The 3,339 data pins over 100 ps lie on 1,944 nets, and each of these nets needs at least one
changed cell, a driver resized or a buffer added:

.. list-table::
   :header-rows: 1

   * - driver of the net
     - nets
     - pins over 100 ps
   * - buffer (874 of them BUFx3 repeaters)
     - 1,514
     - 2,159
   * - inverter
     - 126
     - 211
   * - register (SDFHx1, its QN and the scan path)
     - 158
     - 499
   * - partition output
     - 68
     - 70
   * - other logic, hold buffers and ports
     - 78
     - 400

Most are two-pin repeater nets across the partitions, 70 to 100 um long. The worst pin is
``part_rx_time[973]$_DFF_P_/SI`` at 313.9 ps. The stage's budget is 3% of the base's 44,936
cells (taps included), 1,348 cells, so this base cannot meet the slew limit inside the budget.
The goal in signoff/uster_top_b.toml allows 1,526 cells, 3% of the 50,874 cells of an earlier
base, which is still short.

The repairs
~~~~~~~~~~~

The stage as it stood (69f1c9e) buffered the nets with repair_design and stopped at the budget::

    [INFO RSZ-0038] Inserted 2783 buffers in 2538 nets.
    stepping_b: hold repaired: setup 18.0 ps, hold 2.5 ps (fast) 10.8 ps (slow), 0 hold endpoints under 0 ps, 49 slew violations, 0 capacitance violations
    Error: stepping_b.tcl, 298 stepping_b: 3011 cells added, resized, moved or removed, over the 1348 allowed (3.0% of 44936)

A repeater net needs no buffer where a faster or larger driver is enough. At the top the repair
phase now first takes each buffer or inverter that drives a pin over 100 ps one flavour faster,
then one size up, until every load of its net is under 95 ps. A cell that only changed flavour
keeps its layout, so its nets keep their wires and its neighbours stay held in the route. A
resized cell that no longer fits is put back and made dont_touch, as on the partition, and
repair_design then stopped on the net in front of it::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'place33071/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net33072

The nets into such cells (440) are now kept from the resizer and left with the slew they have.
repair_design had also refused to start after the driver swaps, which leave nets marked for
estimation (EST-0104), so the parasitics are estimated and read again before it::

    stepping_b: repeaters upsized, round 0, 1347 kept: setup 21.7 ps, hold -19.3 ps (fast) 5.0 ps (slow), 16 hold endpoints under 0 ps, 1298 slew violations, 0 capacitance violations
    stepping_b: 1359 drivers upsized, 425 of them put back where they did not fit
    [INFO RSZ-0034] Found 1600 slew violations.
    [INFO RSZ-0038] Inserted 1771 buffers in 1575 nets.
    stepping_b: hold repaired: setup 18.0 ps, hold 2.5 ps (fast) 10.8 ps (slow), 0 hold endpoints under 0 ps, 150 slew violations, 0 capacitance violations

With its 5% margin repair_design buffers every net over 95 ps, 1,600 of them, where 1,282 pins
were over 100 ps. In both forms of the stage hold repair then adds 49 buffers at the 52
endpoints that the new buffers had pushed under its 2 ps margin.

.. list-table::
   :header-rows: 1

   * - figure
     - repair_design alone (69f1c9e)
     - drivers first (be957a7), stepb-top-1
   * - drivers upsized (of them flavour only), put back
     - --
     - 1,359 (359), 425
   * - cells added (hold buffers among them)
     - 2,832 (49)
     - 1,821 (49)
   * - cells resized
     - 179
     - 973
   * - cells changed, allowed
     - 3,011, 1,348
     - 2,794, 1,348
   * - nets that lose their wires
     - 5,527
     - 4,505
   * - data pins over 100 ps on the estimates
     - 49
     - 150
   * - setup at SS, hold at FF / SS (estimates)
     - +18.0 ps, +2.5 / +10.8 ps
     - +18.0 ps, +2.5 / +10.8 ps
   * - hold buffers' share of the cell area
     - 4.96%
     - 5.03% (3,842 buffers)

In a trial on the base the drivers alone left 598 of the 1,944 nets over the limit (159 behind
registers, 68 behind partition outputs, 8 behind ports, the rest behind logic cells or buffers
that no size brought under it). So the slew limit needs about 1,960 changed cells before hold
repair, against 1,348 allowed. A trial that also took the drivers of the nets between 95 and
100 ps (not kept) changed 2,788 cells, with 1,327 added and 3,603 nets routed again. The base's
own repair must bring the data nets under 100 ps on its routed wires, as the plan intends,
before the top's ECO can keep to its budget.

The hold buffers' share, measured with the command of ``make hold-share-top`` on a netlist
written from the repaired database, is 5.03% (3,842 buffers, 389.23 of 7,745.80 um2).

Sign-off of the repaired database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signoff-b-top-1 ran sign-off's logic and placement checks on stepb-top-1's repaired database
(``signoff run signoff/uster_top_b.toml -D layout=repaired``, in two runs with their own folders,
one for structure, equiv, frozen and goals, one for placement, macros, crossings, sdc,
constrained, exceptions and goals). Structure, equiv, frozen, placement, crossings, sdc,
constrained and exceptions pass. Goals fails on the change, and errs on the figures that those
runs do not measure::

    fail eco_cells_changed: 2794 (at most 1526)

Macros failed::

    fail lef/uster_part: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, ...

The base's database keeps the base partition's abstract, and the Stepping B partition's
obstructions reach 36 nm higher (y = 100.877 um against 100.841 um). The repair phase now puts
the partitions on the Stepping B abstract and drops the base's (85e9c10). On a repaired database
written so, macros, frozen and placement pass.

The route
~~~~~~~~~

The route phase held 17,382 nets and left 26,827 free besides the 4,505 without wires
(``STEPB_HOLD=near``). At the top nearly every net in the channels has M1 to M4 within 1 um of a
changed cell. The route did not finish. Its first try stopped in its second pass, after 50 min,
on a pin without access, and the second try in its third pass, after 1 h 24 min::

    [ERROR DRT-1231] Pin part_rx_time\[352\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_pool.usage\[139\]$_DFF_P_/SE does not have access point

Both are scan enables, on nets that kept their wires (net51328 and net51423, each driven by a
BUFx8 to eight or nine flops), and each flop stands among a dozen new or changed cells within
2 um. The third try was stopped for time in its first pass. The second try's passes against the
base's own route of the whole top (make-signoff-1, 8 threads, 22 violations after 20 passes in
2 h 41 min):

.. list-table::
   :header-rows: 1

   * - router violations
     - after the first pass
     - after the second pass
   * - base's route
     - 29,990
     - 10,788
   * - stepb-top-1, second try
     - 68,293 (44 min)
     - 19,916 (27 min)

After the second pass 9,388 of the violations were shorts, 5,042 of them on M2 and 2,945 on M4,
and 4,221 were end-of-line keep-outs on M2 and M4.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping B is not met on the top, and with this base it cannot be: the slew limit alone needs
more changed cells than the budget allows. Stepb-top-1 reached neither a routed layout nor the
swap and finish phases, so sign-off of the routed layout (slack, electrical, routing, lvs, drc,
parasitics, clocks, ir and the rest) and ``make hold-share-top`` on the stage's netlist were not
run. The hold buffers' share was measured on the repaired database's netlist. The route ran on
be957a7's repaired database, with the base's partition abstract, and the abstract swap of
85e9c10 was checked only by sign-off on a repaired database written in a scratch folder. The
repair and route phases were run by hand with make's command lines, since the repair phase stops
on the budget and make then deletes its database. The route needs its scan-enable stops
foreseen, and far fewer violations after its first passes, before it can finish. Neither was
tried.
