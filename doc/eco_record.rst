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
stage of c0732a6), and from its sign-off, signoff-b-part-19, which passes. The top's come from stepb-top-3, the
stage's extract and repair phases on make-signoff-3, a top of the RTL before the repairs at the
ports, which stop on the cell budget.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - figure
     - limit
     - partition
     - top
   * - cells added, resized, moved, removed
     - 3% of the base's placed cells (1,502 of 50,084 in the partition, 1,410 of 47,014 at the top)
     - 546 by sign-off's count (1.09%): 445 added, 101 resized (74 in the repair, the rest
       flavour swaps after the route), none moved or removed
     - 1,458 in the repair (959 added, 499 resized) of 1,410 allowed (3% of 47,014), where the
       stage stops (stepb-top-3), fails
   * - data pins over 100 ps at SS
     - none
     - 743 on the base; none on the repair's estimates, 18 after the route's two mend
       rounds, none after the swaps (worst 99.99 ps)
     - 1,558 on the base; 88 on the repair's estimates, fails
   * - setup at SS
     - not negative
     - +1.3 ps on the base; -1.0 ps after the route, +0.06 ps after the swaps
     - +5.9 ps on the base and on the repair's estimates
   * - hold with 10 ps uncertainty, FF / TT / SS
     - not negative
     - +3.6 / +6.7 / +11.7 ps
     - -4.7 ps at FF and +4.1 ps at SS on the base; +2.5 ps at FF and +23.4 ps at SS on the
       repair's estimates
   * - hold buffers, share of standard-cell area
     - 8%
     - 3.66%, 3,757 buffers (273.89 of 7,476.62 um2), one of them new
     - 4.83% on the repair's netlist, 3,703 buffers (3,663 of them the base's)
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
     - none, and no judged DRC marker
     - not yet measured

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
gives the runs and what was not tried. On make-signoff-3, then the top of record, the stage's repair (stepb-top-3)
changes 1,458 cells, 959 added and 499 resized, against the 1,410 (3% of 47,014) that it may
change, and stops there with 88 data pins still over 100 ps on its estimates, hold +2.5 ps at FF
and hold buffers at 4.83% of the cell area. Its base leaves 1,558 data pins over 100 ps on its
extraction, each of which needs a changed cell, so the budget binds until the base's routed wires
meet 100 ps (the run record of Stepping B, sections "Stepping B on the top" and "The top on
make-signoff-3's base"). The top's route, swaps and sign-off have not run. make-signoff-4, the top
of record since, leaves 1,440 data pins over 100 ps on its extraction and misses hold by 6.0 ps at
FF before the ECO's 10 ps uncertainty, and the stage has not run on it.
