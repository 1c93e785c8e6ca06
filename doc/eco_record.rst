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

Figures marked "not yet measured" have no run behind them yet. Partition runs: stepb-part-1 (the
ECO stage on the base of record), signoff-b-part-1 (sign-off's logic checks on its repaired
database) and signoff-b-part-2 (sign-off on its finished layout).

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - figure
     - limit
     - partition
     - top
   * - cells added, resized, moved, removed
     - 3% of the base's cells (1,531 and 1,526)
     - 1,062: 1,026 added, 36 resized, none moved or removed (signoff-b-part-2)
     - not yet measured
   * - data pins over 100 ps at SS
     - none
     - 2,648 on the base; 101 after the ECO (signoff-b-part-2), fails
     - not yet measured
   * - setup at SS
     - not negative
     - +3.4 ps on the base; -19.9 ps on 40 endpoints after the ECO (signoff-b-part-2), fails
     - not yet measured
   * - hold with 10 ps uncertainty, FF / TT / SS
     - not negative
     - +2.0 / +7.6 / +13.2 ps (signoff-b-part-2)
     - not yet measured
   * - hold buffers, share of standard-cell area
     - 8%
     - 3.52%, 3,699 buffers of which 3,698 are the base's (stepb-part-1, make hold-share-part)
     - not yet measured
   * - equivalence with the base netlist
     - proved
     - proved: 206 outputs, 7,939 registers, 1,168 macro inputs (signoff-b-part-2)
     - not yet measured
   * - frozen logic, pins, outline, clock tree, placement
     - no change
     - no change (signoff-b-part-2)
     - not yet measured
   * - router violations, opens, shorts
     - none
     - 1,386, 6 SRAM clock nets open, 114 shorts (signoff-b-part-2), fails; the base has 433
       violations and 26 shorts under the SRAM row
     - not yet measured

Open
----

The partition does not meet Stepping B yet: setup, data slew and the route fail, as the run
record of Stepping B describes. The top's ECO has not run; its constraints and sign-off
configuration are written.
