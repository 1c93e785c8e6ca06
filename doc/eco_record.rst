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

Figures marked "not yet measured" have no run behind them yet.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - figure
     - limit
     - partition
     - top
   * - cells added, resized, moved, removed
     - 3% of the base's cells (1,531 and 1,526)
     - 1,062: 1,026 added, 36 resized, none moved or removed (stepb-part-1, repair phase;
       sign-off's frozen figures in signoff-b-part-1 agree)
     - not yet measured
   * - data pins over 100 ps
     - none
     - 2,648 on the base; 3 after repair on estimates for the new nets (stepb-part-1, repair
       phase); extracted: not yet measured
     - not yet measured
   * - setup at SS
     - not negative
     - +3.4 ps on the base; +0.7 ps after repair on estimates (stepb-part-1); extracted: not yet
       measured
     - not yet measured
   * - hold at FF with 10 ps uncertainty
     - not negative
     - +5.3 ps on the base; +3.2 ps after repair on estimates (stepb-part-1); extracted: not yet
       measured
     - not yet measured
   * - hold buffers, share of standard-cell area
     - 8%
     - 3.57% on the base (3,698 buffers); 3.52% with the ECO's one buffer, on the repaired
       database (stepb-part-1)
     - not yet measured
   * - equivalence with the base netlist
     - proved
     - proved on the repaired database: 206 outputs, 7,939 registers, 1,168 macro inputs
       (signoff-b-part-1); on the routed layout not yet measured
     - not yet measured
   * - frozen logic, pins, outline, clock tree, placement
     - no change
     - no change on the repaired database (signoff-b-part-1)
     - not yet measured
   * - router violations after the ECO
     - none
     - not yet measured
     - not yet measured
