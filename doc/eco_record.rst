Stepping B ECO record
=====================

Stepping B is a late change to the base design: the hold uncertainty rises to 10 ps in every mode
(func and shift, on ``clk``, and on ``mgmt_clk`` at the top), and the data transition limit falls
to 100 ps. The clock tree, macros, pins and outlines are frozen. The ECO may add, resize and move
cells, up to 3% of each level's instances, and must keep every setup target, leave hold buffers
under 8% of each level's standard-cell area (the base's hold buffers included) and be proved
equivalent to the base netlists. The base revision tapes out without these changes, and both
revisions are delivered.

How it is built
---------------

The ECO stage runs on each level's routed base database, the one the base's final stage reads,
and writes its own layout, netlist, parasitics and, for the partition, timing views into
``build/LEVEL/stepping_b`` (``make stepping-b-part``, ``make stepping-b-top``). The constraints
are ``constraints/LEVEL_b.MODE.sdc``, which read the base's and change only the two figures above.
Sign-off reads ``signoff/uster_part_b.toml`` and ``signoff/uster_top_b.toml``; the hold buffers'
share of the area, which sign-off does not measure, is measured by ``make hold-share-part`` and
``make hold-share-top``. The run record of Stepping B gives the runs in detail.

Figures
-------

Figures marked "not yet measured" have no run behind them yet. The partition's figures come from
stepb-part-19, the final Stepping B run on make-part-5 (the partition of the repaired RTL, with the
stage of c0732a6), and from its sign-off, signoff-b-part-19, which passes. The top's come from stepb-top-5, the whole
stage on make-signoff-6 (the top of record, which make-signoff-7 rebuilds byte for byte) with the
swaps of 04b8bb6, and from signoff-b-top-3, sign-off's layout groups with frozen and goals on it.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - figure
     - limit
     - partition
     - top
   * - cells added, resized, moved, removed
     - 3% of the base's placed cells (1,502 of 50,084 in the partition, 1,375 of 45,834 at the top)
     - 546 by sign-off's count (1.09%): 445 added, 101 resized (74 in the repair, the rest
       flavour swaps after the route), none moved or removed
     - 1,310 by sign-off's count (2.86%): 816 added, 494 resized (459 in the repair, 269 of
       them by flavour alone, the rest flavour swaps after the route), none moved or removed
   * - data pins over 100 ps at SS
     - none
     - 743 on the base; none on the repair's estimates, 18 after the route's two mend
       rounds, none after the swaps (worst 99.99 ps)
     - 1,222 on the base (worst 119.9 ps); 24 on the repair's estimates, 103 after the route,
       70 after the swaps (worst 191.2 ps), fails
   * - setup at SS
     - not negative
     - +1.3 ps on the base; -1.0 ps after the route, +0.06 ps after the swaps
     - +10.1 ps on the base and on the repair's estimates; +5.0 ps after the route, +5.1 ps
       after the swaps
   * - hold with 10 ps uncertainty, FF / TT / SS
     - not negative
     - +3.6 / +6.7 / +11.7 ps
     - +0.52 / +6.9 / +13.1 ps (+3.4 ps at FF on the base)
   * - hold buffers, share of standard-cell area
     - 8%
     - 3.66%, 3,757 buffers (273.89 of 7,476.62 um2), one of them new
     - 4.20%, 3,143 buffers (318.12 of 7,581.91 um2), 10 of them new
   * - equivalence with the base netlist
     - proved
     - proved
     - not yet measured
   * - frozen logic, pins, outline, clock tree, placement
     - no change
     - no change
     - no change
   * - router violations, opens, shorts
     - none
     - none, and no judged DRC marker
     - 1 routing rule hit (M6 spacing to a VSS pad), no open or short, fails; the DRC deck
       not yet run

On the earlier base vt-part-1 (stepb-part-1, signoff-b-part-2) the same stage changed 1,062
cells and left setup at -19.9 ps on 40 endpoints, 101 data pins over 100 ps, 1,386 router
violations, 6 open SRAM clock nets and 114 shorts.

Open
----

The partition meets Stepping B, with little to spare: setup passes by 0.06 ps at SS and the worst
data pin reads 99.99 ps. The route holds the nets far from the changed cells, blocks the tracks
beside and over the supply via stacks' pads, and spaces the SRAM clock nets' double-width wires by
blockages. It is then mended in two rounds. The base's wire goes back on a net that the route took
over the slew limit, and the nets around the markers of the router's checker are routed again.
The second round keeps their wires, so that the router repairs them where the markers lie, and
ends ahead of the router's pass that hides shorts with held nets. The run record of Stepping B
gives the runs and what was not tried.

The top does not meet Stepping B yet. On make-signoff-6 the stage keeps within the cell budget
(1,310 of 1,375 cells changed) and its route, which holds no net at the top, ends with one
violation. Setup passes by 5.1 ps at SS and hold by 0.52 ps at FF, but 70 data pins on 48 nets stay
over 100 ps at SS. The nets are the repair's own buffer nets, whose routed wire came out longer
than its estimates (17), base nets that the route moved onto longer wire (16) and base nets that
kept their wire (15, of which 14 were over the limit on the base already). The route's one
violation, an M6 spacing to a VSS pad of a channel stack, remains. The run record of Stepping B
gives the runs (section "The top on make-signoff-6's base").
