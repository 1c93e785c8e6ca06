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

Figures marked "not yet measured" have no run behind them yet. Partition runs: stepb-part-5 (the
ECO stage on make-part-2, the partition that signs off, with the flow of 3a3bda9) and
signoff-b-part-5 (sign-off on its finished layout).

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - figure
     - limit
     - partition
     - top
   * - cells added, resized, moved, removed
     - 3% of the base's cells (1,504 of 50,148; the locked goal is 1,531)
     - 679: 577 added, 102 resized (90 flavour swaps after the route among them), none moved
       or removed
     - not yet measured
   * - data pins over 100 ps at SS
     - none
     - 1,432 on the base; none on the repair's estimates, 10 after the route, 1 after the
       swaps (101.4 ps), fails
     - not yet measured
   * - setup at SS
     - not negative
     - +10.4 ps on the base; -12.0 ps on 9 endpoints after the route, +1.4 ps after the swaps
     - not yet measured
   * - hold with 10 ps uncertainty, FF / TT / SS
     - not negative
     - +3.5 / +11.8 / +17.8 ps
     - not yet measured
   * - hold buffers, share of standard-cell area
     - 8%
     - 3.53%, 3,613 buffers, all of them the base's
     - not yet measured
   * - equivalence with the base netlist
     - proved
     - proved: 206 outputs, 7,679 registers, 1,168 macro inputs
     - not yet measured
   * - frozen logic, pins, outline, clock tree, placement
     - no change
     - no change
     - not yet measured
   * - router violations, opens, shorts
     - none
     - 5 routing rule hits (1 router violation), SRAM 4's write-clock net open, no shorts, no
       judged DRC marker, fails; the base has none
     - not yet measured

On the earlier base vt-part-1 (stepb-part-1, signoff-b-part-2) the same stage changed 1,062
cells and left setup at -19.9 ps on 40 endpoints, 101 data pins over 100 ps, 1,386 router
violations, 6 open SRAM clock nets and 114 shorts.

Open
----

The partition does not meet Stepping B yet: one data pin and one SRAM clock net fail. Only the
nets whose pins changed, or that reach a new or resized cell, are routed again (1,019), the
router leaves 1 violation, and threshold-voltage swaps after the route give back the setup that
the routed wires took. The last pin over 100 ps is driven by an RVT cell, which the swaps leave
alone. The router tears up SRAM 4's write-clock net under the SRAM row in its first passes and
leaves it open. The next steps are given in the run record of Stepping B, section "Open after
stepb-part-5". The top's stage has had one trial (stepb-top-1), on make-signoff-1's top, now
the top of record. Its base had 3,339 data pins over 100 ps on 1,944 nets, each of which needs a
changed cell, against 1,348 cells allowed, so the top's base must meet 100 ps on its routed wires
before the top can meet Stepping B within the budget (the run record of Stepping B, section
"Stepping B on the top").
