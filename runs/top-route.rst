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

======================.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - kr
     - the placer keeps none of its repeaters (``-keep_resize_below_overflow 0``)
     - repair then inserts 31,915 buffers in 4,051 nets, and legalizing fails on 140 cells (DPL-0036)
   * - kr2
     - routability-driven placement
     - pile at 67 to 73%, as before
   * - sp
     - the repair's 11,932 buffers placed again by the placer (incremental, overflow 0.05)
     - every column 16 to 22%, but setup -1,825 ps and 5,360 slew violations; at overflow 0.03 the placer diverged (GPL-0305)
   * - fix1
     - make-signoff-2's route.odb: the 1,371 nets with a wire within 1 um of a violation lose their wires and are routed again
     - 8,567 violations after the first pass, 458 after the sixth; stopped
   * - fix2
     - the same with only the 36 nets that the violations name
     - 782 after the first pass, 102 after the fifth; stopped

A first pass of the router on the routed top takes 25 min at 4 threads however few nets are
free, and its passes then close the piles no faster than the whole route did, so a repair round on
the routed database does not close them. The piles need fewer cells where the pins are and fewer
tracks held by the supply stacks there: drops to gates at one spot sharing their pads, repeaters
for nets across a partition placed in the channels on purpose, and stacks to M8 with fewer cut
rows in the channels, where they carry only the channel cells' current.

The last of these was tried at the global route (trial pv1, make-signoff-3's flow from the
floorplan on, 4 threads): the channels' stacks from M5 to M8 limited to two cut rows
(``add_pdn_connect -max_rows 2``), which cuts their M6 pads from 0.512 to 0.112 um; the
partitions' own stacks keep theirs. The grid builds with the same 90 PDN-0110 warnings at the
die's edges as before, and both rails connect. Placement and the tree are unchanged (47,014
cells):

=========================================  ==================  ==================
figure (route stage, flow's figures)       make-signoff-3      pv1
=========================================  ==================  ==================
setup WNS at SS                            -12.8 ps            -13.8 ps
hold WNS at FF                             -3.9 ps             -8.4 ps
pins over 100 ps at the end                401                 356
slew violations at the end                 20                  12
overflowed gcells                          0                   0
=========================================  ==================  ==================

What the grid change does to the IR drop, and to the router's passes in the piles, has not been
run; it is not in the flow.

make-signoff-3: the route stage on the top's own wire RC, routed
----------------------------------------------------------------

``make THREADS=8 signoff`` ran in a clean clone of 06f14e2, which carries the route stage's RC
scaling (rc3) and the drops staged every 70 um (dr1). The partition's stages and the top's
synthesis, floorplan and placement were copied from make-signoff-2's build, whose inputs had not
changed, and make found them up to date; the partition's sign-off inside the call says SIGNOFF
PASS again (signoff-part-12, 28 groups). The route stage gave dr1's figures exactly. The detailed
route took 2 h 46 min at 8 threads (peak 21.7 GB) and ended with 5 violations::

    28706 10906 9475 2795 1677 1255 1053 861 687 424 201 94 59 59 10 10 6 6 6 5 5

All five lie in the same two piles as before, against the supply stacks beside the M5 straps at
x 276.24, 281.64 and 503.04 um: three M6 spacing hits against the M6 pads of VSS stacks at y
120.61 um, a short on M2 between net46414 and net51102 at (276.39, 120.53) um and a short on M4
between VDD and net9495 at (503.18, 121.22) um. The grid now holds the channels' stacks to three
cut rows (e296d2b), which the next route will show.

=========================================  ===================  ===================
figure (extracted, flow's reports)         make-signoff-2       make-signoff-3
=========================================  ===================  ===================
router violations                          39                   5
setup WNS at SS, routed                    -27.7 ps             -24.9 ps
hold WNS at FF, routed                     -26.9 ps             -27.3 ps
endpoints under 15 ps of hold, routed      360                  249
slew violations, routed                    48                   12
cells swapped by the ECO                   621                  431
setup WNS at SS after the ECO              +4.2 ps              +5.9 ps
hold WNS at FF after the ECO               -0.1 ps              +0.3 ps
endpoints under 15 ps of hold after it     91                   45
slew violations after it                   24                   6
data pins over 100 ps after it             2,830                1,558
=========================================  ===================  ===================

The scaled RC halved the data pins over 100 ps on the extraction and cut the pins over 150 ps
from 24 to 6, but 1,558 pins remain over the 100 ps that the route stage aims at, against the
1,410 cells (3% of 47,014) that Stepping B may change at the top.

Its sign-off (signoff-top-9) passes size, structure, equiv, design, crossings, bench, placement,
coverage, rtl, gatesim, grid, parasitics, corners, power, macros, ir (1.67% on VDD and 1.69% on
VSS), exceptions, clocks (port skew within 58.8 ps), constrained and sdc, and slack, whose
pending row had nothing left to hold: setup +5.4 ps at SS, hold +0.3 ps at FF (``deq_desc[311]``
into ``commit_length[69]``), +7.9 ps at SS and +8.5 ps at TT, in both modes. Open:

=============  =================================================================================
group          make-signoff-3 at sign-off
=============  =================================================================================
electrical     6 data pins over 150 ps at SS, 3 at TT and FF (worst ``place31954/A``, 174.9 ps)
routing        5 rule hits, 2 of them shorts, at the router's violations
lvs            2 shorts (VDD to net9495, net46414 to net51102), at the router's shorts
drc            M4.AUX.3, 2 markers at (503.18, 121.22) um, at the router's M4 short (the deck on
               389 of the die's 1,944 windows)
record         its figures differ from those in runs/signoff.csv, written by an earlier run
=============  =================================================================================

Mutants, levels and goals pass as well.

The own checks ran beside the sign-off, with make's own targets in the same clone and build
(own-checks-part-5 and own-checks-top-6, 4 threads), since make runs them only after the top's
sign-off: scan shift (4 and 36 chains), the four-state reset check, clock slew (the top's worst
clock tree pin 72.1 ps at SS, 63.3 ps at TT, 60.8 ps at FF, none over 80 ps), the partition's
targets, the floorplan check of both levels, bump currents, coverage and the IR sum (1.886% on VDD
and 1.876% on VSS, read from both sign-off reports after the top's sign-off) pass. The top's targets
fail on the clock (clk skew 107.9 ps at SS and 84.6 ps at FF against 60, insertion 565.5 ps at SS
against 350), and flat timing fails::

    worst setup func  slow        -4.2 ps  cfg_wdata[6]$_DFF_P_/QN -> g_part[2].u_part/u_regs.write_data[6]$_DFF_P_/D
    worst hold  func  fast        -9.8 ps  g_part[6].u_part/arr_drop_handle[34]$_DFF_P_/QN -> arr_drop_handle[286]$_DFF_P_/D
    flat timing: FAIL shift slow: flat hold -0.1 ps is 20.5 ps worse than either level alone, more than 10 ps

The hold path shows why the levels disagree. In the flat run at FF, partition 6's clock pin is
reached at 177.2 ps and the output ``arr_drop_handle[34]`` at 365.9 ps, 188.7 ps with the early
derate of 0.95 on every cell and net inside. The partition's fast view gives that arc as 208.3 ps
at the same load: the views are written with the partition's own constraints, whose late derate
of 1.05 is in force, and 208.3 / 188.7 is 1.105, the ratio of the late to the early derate. The top
then derates the arc again (0.95 early, 1.05 late), so a hold check from a partition output reads
about 10 ps better than flat and a setup check about 10 ps worse. Input checks, whose constraint
holds the partition's inner clock and data paths with their own early and late derates, are not
touched by the top's cell derates. A view with one arc per edge cannot carry both the early and
the late delay, so the choice is between views written without the partition's derates, which
put the top's derates on the output arcs as flat timing does but lose the inner OCV of the input
checks, and a margin at the top for the partition outputs' hold. Neither has been tried.
