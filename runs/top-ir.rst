Top power and IR drop
=====================

Once the locked limits stopped naming the SRAMs at the top, sign-off's power and IR groups ran on
the top of record (vt-top-1, run top-power-1, `--only power,ir` in the clean clone at 870bf9f).
Power passed: 263.1 mW in all, each partition counted with the 28.71 mW of its own sign-off run.
IR did not::

    fail drop/VSS: 4.201 % (at most 2), 29.4 mV at g_part[4].u_part (267.492, 178.058)
    fail drop/VDD: 4.0376 % (at most 2), 28.3 mV at g_part[1].u_part (267.684, 65.747)

The top's own cells read at most 2.3% (0.684 V, in the channel between partitions 4 and 5), and
their median 0.3%. The worst nodes are the partitions' supplies: each partition draws about 41 mA,
all of it through the M8 straps above it (1.6 um wide every 20 um) and the stacks from M8 down to
its M5 straps. The bumps feed M9, and M9 only carries the current to the M8 straps crossing under
each pad.

Grids were built again on vt-top-1's routed database with a scratch copy of flow/pdn_top.tcl
(the old straps and pins removed, `pdngen` run again), the bump sources made again for each by
scripts/bump_sources.tcl, and sign-off's power and IR groups run on each in a scratch clone of
870bf9f whose build links to the clean clone's partition and sign-off folders. Over routed wires
the denser grids lost 105 to 126 stack vias where a wire was in the way (PDN-0195), so their
figures are a little pessimistic.

=====  ===================================================  ============  ============
trial  M8 and M9                                            VSS           VDD
=====  ===================================================  ============  ============
base   both 1.6 um every 20 um                              4.20%         4.04%
v4     M9 6 um every 20 um                                  3.85%         not run
v5     M8 2 um every 8 um                                   2.00%         1.98%
v10    as v5, M9 2 um, stacks limited to four cut rows      1.74%         2.52%
v12    M8 2 um every 8 um, M9 2 um every 10 um              0.97%         1.73%
v13    M8 2 um every 6 um, M9 2 um every 10 um              1.34%         1.27%
=====  ===================================================  ============  ============

Two first tries failed to test anything and are left out of the table: a grid built without
removing the old M9 pins kept them at 1.6 um (its figures matched the base exactly), and in v4
the VDD sources missed the wider straps. M9 at 6 um also breaks the deck's 2 um maximum width
(M9.W.5), and M8 refuses more than 2 um (PDN-0107). Limiting the stacks to four cut rows, which
would have held back fewer M6 tracks, raised the drop by half a point, since each partition's
current enters near its supply node and only the stacks nearby carry it.

The flow's grid was then v12's (commit 50a557d). Its stacks hold back half of the M6 tracks over
the partitions (a sixth before).

M6 pads of the stacks
---------------------

The routed top of top-route-4 broke the deck's M6.W.2 (M6 at most 640 nm in the vertical
direction) with 843 markers, each 54 nm by 1.574 um, every 5.4 um along x at y 119.9 to 123.5 um.
They are the M6 pads of the M5 to M8 stacks: a stack takes the M8 strap's width (1.6 um then) as
the height of its intermediate pads. On v12's grid every one of 22,347 M6 pads was over 640 nm
(tallest 1.974 um), counted by a scratch script over the grid's via shapes. Three grids were built
again the same way on vt-top-1's database, in a scratch clone of commit e0a97f4:

=====  ===================================================  =========  ======  ======
trial  M8 and M9 (M9 2 um every 10 um in all)               M6 pads    VSS     VDD
=====  ===================================================  =========  ======  ======
r6     M8 2 um every 8 um, stacks at six cut rows           0.454 um   1.43%   2.26%
n6     M8 0.6 um every 2.4 um                               0.534 um   1.24%   1.21%
n5     M8 0.56 um every 2.0 um                              0.534 um   1.06%   1.17%
=====  ===================================================  =========  ======  ======

Narrow straps carry as many cuts as the wide ones, spread over more crossings, and none of their
stacks was lost to a routed wire (r6 lost 63, v12's build 105). The flow takes n6's grid, with
less M8 metal than n5 for a drop within 0.2 points of it. It has not yet been through a routed
top, and the top's IR row in signoff/pending keeps vt-top-1's figure until it has.

Straps for the global route
---------------------------

The global router closes M6 in every gcell row that holds a pad of the M5 to M8 stacks, which left
the top's east-west wires almost no M6 over the partitions (the top layout record). Two more grids
were built the same way on vt-top-1's database (run m8n with the grid of trial grid1, run m8w
with that of grid3) and read by sign-off's power and IR groups in the scratch clone of commit
870bf9f that read n6:

=====  ==============================================  =========  ======  ======
run    M8 (M9 2 um every 10 um in both)                M6 pads    VSS     VDD
=====  ==============================================  =========  ======  ======
m8n    M8 0.3 um every 1.2 um, 0.3 um from VDD to VSS  0.3 um     1.11%   1.15%
m8w    M8 0.6 um every 4.8 um                          0.534 um   1.74%   1.72%
=====  ==============================================  =========  ======  ======

The flow takes m8w's grid, half of n6's straps and stacks, for 0.5 points of drop: it is within
the top's 2%, and with the partition's 0.21% within 3% per rail. The thin straps of m8n read less
but closed as many router rows. Like n6, these figures come from grids built over a routed
layout, not from a top routed over them.

The grid in a routed top
------------------------

make-signoff-1 is the first top routed over m8w's grid (M8 0.6 um every 4.8 um). Its sign-off
run (signoff-top-7, in make-signoff-1's build) had written the power and IR logs when this was
read, before the run ended:

======  =======  ==========================  =====================
rail    drop     worst voltage (0.70 V)      top limit, sum limit
======  =======  ==========================  =====================
VDD     2.29%    0.684 V (16.0 mV)           2%, 3%
VSS     1.99%    13.9 mV above ground        2%, 3%
======  =======  ==========================  =====================

The total power is 255 mW, the eight partitions' 28 mW each included. m8w's 1.72% and 1.74%, built
over vt-top-1's layout, are 0.57 and 0.25 points under these. VDD is over the top's 2% by 0.29
points; with the partition's 0.21% and 0.18% the sum of the two levels comes to 2.50% and 2.17%,
under 3%, but the project's sum check has not run on it yet.

Channel stacks at two cut rows
------------------------------

Trial pv1 (the top layout record, "Where the router's violations lie") limits the channel grid's
stacks from M5 to M8 to two cut rows, which shortens their M6 pads from 0.512 to 0.112 um. The
partitions' own stacks keep seven rows. Its drop was measured on make-signoff-2's routed top in
the same way as the grids above. The top's supply wires and pins were removed from a copy of
make-signoff-2's final database, the partitions left as they were, and `pdngen` run again with
flow/pdn_top.tcl as it stands (run ir-c) or with a scratch copy that adds `-max_rows 2` to the
channel grid's M5 to M8 connect (run ir-r2). Sign-off's power and IR groups then read each
database (`--only power,ir`, 4 threads) in scratch clones of c397189 whose builds hold copies of
make-signoff-2's netlist and partition views and of signoff-part-11's report, which gives each
partition its 28.02 mW. The IR group reads the database, not the GDS. M9 is unchanged, so the
bump sources in signoff/uster_top.bumps.toml still lie on its straps.

ir-c is the control. It rebuilds the grid exactly: the same wires and the same 120,605 supply
vias as the routed database, and voltage files identical to signoff-top-8's. Its figures are
therefore signoff-top-8's own (the 1.70% recorded there for VSS is 1.694% in sign-off's item). In
ir-r2 the 1,098 VDD and 1,194 VSS stacks of the channels and margins have two rows, and the
5,040 VDD and 4,950 VSS stacks onto the partitions keep seven. Neither build lost a stack to a
routed wire. Total power is 248.07 mW in both.

=====  =====================  ===========  ======  ======  ======================================
run    stack rows (channels)  M6 pad (um)  VDD     VSS     worst node
=====  =====================  ===========  ======  ======  ======================================
ir-c   7                      0.512        1.67%   1.69%   VDD g_part[1].u_part (267.7, 65.7),
                                                           VSS g_part[6].u_part (94.3, 290.4)
ir-r2  2                      0.112        1.87%   1.69%   VDD clkbuf_drop_66_344_2 (264.0, 7.8),
                                                           VSS g_part[6].u_part (94.3, 290.4)
ir-r3  3                      0.192        1.71%   1.69%   VDD clkbuf_drop_66_344_2 (264.0, 7.8),
                                                           VSS g_part[6].u_part (94.3, 290.4)
=====  =====================  ===========  ======  ======  ======================================

Locations are in um. The worst drop on each rail, split between the partitions' supply pins and
the top's own cells, shows where the change acts (read from each run's voltage files):

=====  ===================  ===================  ===================  ===================
run    VDD, partitions      VDD, top cells       VSS, partitions      VSS, top cells
=====  ===================  ===================  ===================  ===================
ir-c   11.71 mV             10.46 mV             11.86 mV             8.70 mV
ir-r2  11.71 mV             13.07 mV             11.86 mV             11.02 mV
ir-r3  11.71 mV             11.99 mV             11.86 mV             10.03 mV
=====  ===================  ===================  ===================  ===================

The partitions' nodes do not move, because their current still comes down their own stacks, so the
half point that v10 lost does not recur here. The channel cells' current now passes two cuts per
stack instead of seven, and their drop rises by 2.6 mV on VDD and 2.3 mV on VSS. On VDD the worst
node becomes a top cell, the clock drop buffer clkbuf_drop_66_344_2 in the south margin under
partition 1, which was already the top's worst VDD cell in ir-c. ir-r2 stays within the top's 2%,
with 0.13 points left on VDD, and with the partition's 0.21% and 0.18% the two levels add to 2.08%
and 1.87%, under 3%. It is above the 1.8% that was set as a margin for taking it.

Three cut rows (M6 pads 0.192 um) were then read the same way (run ir-r3, its own scratch clone,
4 threads): VDD 1.71% and VSS 1.69%, the top cells' drop 1.5 mV and 1.3 mV above ir-c's. The flow
takes three rows (flow/pdn_top.tcl). Its pads hold three M6 tracks where the old ones held eight,
and the router's last five violations in make-signoff-3 include three M6 spacing hits against
such pads. The router has not yet run over this grid, and current density was not judged.
