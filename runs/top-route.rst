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
