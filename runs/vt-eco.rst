Threshold-voltage ECO on the routed databases
=============================================

The repairs up to the route stage work on estimated parasitics, and the routed layouts missed at
sign-off by setup (partition -40.3 ps at SS, top -57.9 ps), hold at FF (top -39.6 ps on 548
endpoints) and data slew (top, 337 pins). An ECO that adds cells does not yet route again on the
routed top (the top ECO record). This ECO adds no cell: it swaps cells for their twins of another
threshold voltage.

The kit's LVT, RVT and SLVT libraries describe each cell with the same LEF geometry: read with a
scratch script, the three LEFs of all 212 cells are identical once the implant layers (LVTN/LVTP,
RVTN/RVTP, SLVTN/SLVTP) are set aside. So a swap changes no pin and no wire, and the routed
database stays routed; only the GDS's implant shapes change. The stage is flow/vt_eco.tcl (which
chooses the swaps on the extracted layout) and flow/vt_apply.tcl (which makes them on the routed
database), ``make vt-eco-part`` and ``make vt-eco-top``, and the final stage reads its database.
All runs below are on the layouts of record: the partition of clean-part-1 (layout of 75f3867)
and top-route-4 (``make signoff`` at cd9ce28), in the clean clone at commit b155c05 or later, at 8
threads for the top and 4 for the partition.

What it does
------------

On the routed layout, extracted as the final stage extracts it:

1. setup at SS: every cell of a path under 0 ps goes one flavour faster (RVT to LVT to SLVT) if
   no path through it then comes under 5 ps of hold (or under its hold slack before); SLVT stays
   under 20% of the cells (the specification allows 25%);
2. clock gates: where a path into a gate's enable still misses setup, the gate goes one flavour
   faster, kept only if the worst setup slack improves and no more endpoints miss hold;
3. data slew at SS: the drivers of pins over 145 ps go one flavour faster, under the same hold
   guard;
4. hold at either corner: one cell a path under 15 ps goes one flavour slower, the launching
   register included, if no path through it then comes under 10 ps of setup;
5. clock: where a path still misses hold, a buffer on its launching clock that the capturing clock
   does not share goes one flavour slower, judged on the whole design (the sum of hold shortfalls
   under 15 ps must fall, the worst setup must not drop under 10 ps or its value before, and the
   clock transition at the buffer's sinks must stay within 60 ps at SS), nearest the register
   first, 150 tries a round, three rounds.

Found on the way
----------------

- The tool's path objects go stale after a swap: reading a path found before the swap crashed the
  session (signal 11 in PathExpanded). The stage reads all paths of a round before it swaps.
- After many swaps, incremental timing read the worst setup slack at -752.6 ps and -1,631.7 ps
  where a full update of the same session, and a fresh session on the written database, read
  -28.5 ps (trial vt2 on the top; a swap and its undoing alone left the figures right, a scratch
  probe). The stage therefore updates the timing in full after each round, judges each swap of the
  round again on it and undoes those that fail their guard (none did in any run), and judges the
  clock swaps on a full update each.
- On the partition, 512 nets share their name with an instance (insert_buffer's numbering), and
  the SPEF reader then missed 1,001 pins (STA-1652) in trial vtp1. Such nets are now renamed ahead
  of extraction in this stage as in the final stage.
- Extraction drops the router's patches from the session's database. The first partition run
  wrote its database after extraction, and sign-off on that layout (signoff-part-5) found 9 wires
  missing from the GDS and thousands of corner-spacing hits that the routed layout did not have.
  vt_eco.tcl now writes only its swap list, and vt_apply.tcl makes the swaps on the routed
  database as the router left it; with that, the partition's lvs and routing groups read as
  before the ECO (signoff-part-6), and its timing views came out byte for byte the same as from
  the first run.

Results
-------

Figures on the flow's extraction, from the stage's report (``vt_eco.rpt``):

.. list-table::
   :header-rows: 1

   * - run
     - setup SS
     - hold FF / SS
     - hold endpoints under 15 ps
     - data pins over 150 ps
     - cells swapped
   * - partition, routed (clean-part-1)
     - -40.3 ps
     - +11.4 / +26.1 ps
     - 90
     - 0
     - --
   * - partition, vt-part-1
     - +3.4 ps
     - +10.3 / +20.1 ps
     - 13
     - 0
     - 901 (897 faster for setup, 1 for slew, 187 slower for hold, some twice)
   * - top, routed (top-route-4)
     - -71.1 ps
     - -39.6 / -2.9 ps
     - 1,246
     - 337
     - --
   * - top, vt1 (no gate or clock phase, partition views of clean-part-1)
     - -28.5 ps
     - -33.3 / +7.7 ps
     - 798
     - 215
     - 2,379
   * - top, vt-top-1 (all phases, partition views of vt-part-1)
     - +1.7 ps
     - -24.6 / +6.0 ps
     - 1,031 (final stage's count)
     - 215
     - 2,606 (1 clock gate, 129 clock buffers)

The partition's views from vt-part-1 left the top's extracted figures where the earlier views
had them (-71.1 ps, -39.6 ps), since its ports' timing changed little. On the top, the setup
phase took the 7 endpoints of deq_ready into lane 6's clock gate from -71.1 to -28.5 ps, where
every data cell of the path was already SLVT; the gate's own swap (RVT to LVT to SLVT) took
setup to +0.6 ps and the worst hold from -39.6 to -42.7 ps, with no more endpoints under 0 ps
(a scratch probe had shown the same: setup -28.5 to +0.1 ps, hold 298 endpoints under 0 ps before
and after). The hold phase then took hold to -36.5 ps and the clock phase, which kept 72, 52 and
5 swaps in its three rounds (10 to 14 minutes a round), to -24.6 ps.

Sign-off on the layouts of record (clean clone at 504ceb3, both with ``--record``):

- signoff-part-6 on vt-part-1: slack passes on all its items, setup +3.4 ps at SS and hold +10.3
  ps at FF (-40.3 and +11.4 ps before); routing, drc, lvs and clocks read as before the ECO;
  power 28.71 mW against 28.65 before.
- signoff-top-6 on vt-top-1: setup met at every corner (+1.7 ps; -57.9 ps before), hold -24.6
  ps at FF on 220 endpoints (-39.6 ps on 548) and met at SS and TT; port skew 80.4 ps at SS on
  16 registers (83.0 on 20), data slew over 150 ps on 215 pins at SS (337); the same 19 groups
  pass, and routing, lvs and drc read as before.

The clock phase and the port delays
-----------------------------------

The top's constraints set the port delays at the registers' mean clock arrival, which sign-off's
``at_mean_arrival`` turns into a reference register when the constraints are read. A session
that slows clock buffers keeps timing the ports against the register it picked. Trial vt8 (the
clock phase's shortfall weighted ten to one below 0 ps, commit 581094f) read setup +1.8 ps and
hold -18.5 ps at FF in its session, with 706 endpoints under 15 ps; its final stage, which reads
the constraints afresh, read setup -34.1 ps on arr_desc into part_arr_desc: the mean had moved
37 ps later (reference deq_desc[311]/CLK at 662.4 ps against 625.1 before). vt-top-1's clock
phase moved it too little to show (its final stage and sign-off read +1.7 ps). Since 53be4d8 the
stage reads the constraints again before the clock phase and after each round, and undoes the
round's swaps, last first, while setup stays under its floor; trial vt9 ran that form (53be4d8).

vt9, on top-route-4 over vt-part-1's views (scratch folder, 8 threads): the clock phase kept 123,
58 and 64 swaps (none undone), 2,710 cells in all, and its session read setup +7.1 ps, hold -18.5
ps at FF and -0.5 ps at SS. Its final stage, which then read the constraints before extraction,
read setup -25.8 ps on the inputs (reference deq_desc[311]/CLK at 662.3 ps): picked on wires
without parasitics, the reference sat elsewhere. With the constraints read again after
extraction (58cc0a2, run on the same layout in a second scratch folder) the final stage read
+7.1 ps, as the session had. Sign-off on it (signoff-top-7, a clone of 312ab3b whose build
links to the scratch layout):

- setup met at every corner;
- hold -18.5 ps at FF on 156 endpoints, 0.660 ns in all (vt-top-1: -24.6 ps on 220, 1.246 ns),
  and -0.5 ps at SS on one shift path (vt-top-1: met);
- port skew 96.7 ps at SS on 32 of 2,811 port registers (vt-top-1: 80.4 ps on 16): the clock
  phase slows buffers above port registers with no regard to their skew;
- data slew, clock slew, routing, lvs and drc as on vt-top-1;
- size, equiv and gatesim stopped on the scratch build, which held no synthesized netlist; that
  is the set-up, not the layout.

So vt9 trades port skew for hold, and vt-top-1 stays the layout of record. The clock phase needs
a guard on the port registers' spread before it can replace vt-top-1; not yet written.

What is left of hold on vt-top-1 (flow's extraction, 216 endpoints under 0 ps at FF, read with a
scratch script): inputs arr_desc into their registers part_arr_desc (69), partition outputs into
the bridge's read-data stage (42), into arr_drop_handle (13), pfc_tx_time (12) and other edge
registers, and between the top's own leaf nets (mid_desc into skid_data 13, deq_desc into
commit_length 14); 24 of them are shift paths. The input paths have their launch set by a
reference register elsewhere on the tree and their setup at the edge too (+0.1 ps on
arr_desc[179]), so no swap serves them; the others need a delay that a swap cannot give: hold
buffers, and so an ECO that routes again (the top ECO record).
