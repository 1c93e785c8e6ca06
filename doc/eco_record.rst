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

Figures marked "not yet measured" have no run behind them yet. Partition runs: stepb-part-11 (the
ECO stage on make-part-2, the partition that signs off, with the flow of 78d73d8 and c397189) and
signoff-b-part-11 (sign-off on its finished layout).

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - figure
     - limit
     - partition
     - top
   * - cells added, resized, moved, removed
     - 3% of the base's cells (1,504 of 50,148; the locked goal is 1,531)
     - 1,237 by sign-off's count: 718 added and 82 resized in the repair, 455 flavour swaps
       after the route, none moved or removed
     - not yet measured
   * - data pins over 100 ps at SS
     - none
     - 1,432 on the base; none on the repair's estimates, 26 after the route, 12 after the
       swaps (worst 109.5 ps), fails
     - not yet measured
   * - setup at SS
     - not negative
     - +10.4 ps on the base; -32.2 ps after the route, +4.1 ps after the swaps
     - not yet measured
   * - hold with 10 ps uncertainty, FF / TT / SS
     - not negative
     - +2.4 / +10.7 / +17.7 ps
     - not yet measured
   * - hold buffers, share of standard-cell area
     - 8%
     - 3.52%, 3,613 buffers, all of them the base's
     - not yet measured
   * - equivalence with the base netlist
     - proved
     - proved
     - not yet measured
   * - frozen logic, pins, outline, clock tree, placement
     - no change
     - no change
     - not yet measured
   * - router violations, opens, shorts
     - none
     - 30 routing rule hits (34 router violations), no open net, 6 shorts, 2 judged DRC
       markers, fails; the base has none
     - not yet measured

On the earlier base vt-part-1 (stepb-part-1, signoff-b-part-2) the same stage changed 1,062
cells and left setup at -19.9 ps on 40 endpoints, 101 data pins over 100 ps, 1,386 router
violations, 6 open SRAM clock nets and 114 shorts.

Open
----

The partition does not meet Stepping B yet. Its route leaves 30 routing rule hits, 6 shorts and 2
DRC markers at x 60 to 77 um, y 17 to 25 um, and 12 data pins stay over 100 ps after the flavour
swaps (worst 109.5 ps). Setup and hold are met. The route holds the nets far from the changed
cells, blocks the tracks beside and over the supply via stacks' pads, and spaces the SRAM clock
nets' double-width wires by blockages. The free nets of 40 um or more get a 10% slew margin,
their drivers sized up first and the rest buffered. In stepb-part-10, with buffers alone, that
margin met the slew limit but crowded the band, where the route ended with 83 violations. Sized
drivers crowd it less, but their nets are routed afresh and three nets broke the limit. The run
record of Stepping B gives the runs and what was not tried. The top's stage has had one trial
(stepb-top-1), on make-signoff-1's top, now the top of record. Its base had 3,339 data pins over
100 ps on 1,944 nets, each of which needs a changed cell, against 1,348 cells allowed, so the
top's base must meet 100 ps on its routed wires before the top can meet Stepping B within the
budget (the run record of Stepping B, section "Stepping B on the top").
