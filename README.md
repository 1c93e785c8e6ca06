# uster-ets

uster-ets is the priority flow control (802.1Qbb) and enhanced transmission selection (802.1Qaz)
scheduler of one pipe of a 64-port 100GbE storage switch, in ASAP7 at 850 MHz. Eight identical
partitions (`uster_part`, four ports each, eight 128x64 SRAMs each) keep per-port, per-priority
byte counters against guaranteed, shared and headroom limits, queue descriptors, generate and
obey PFC pause frames, and schedule dequeues by strict priority and deficit-weighted round robin.
The top (`uster_top`) holds the eight partitions, returns dequeue releases, sums the shared pool
into a dynamic threshold and decodes the register port. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![routed top](runs/uster_top_route4.png)

The routed top (run top-route-4, picture by flow/image.tcl in the final stage): the eight
partitions in an L around the empty notch, M6 (blue) along the channels and M7 (pink) across the
partitions; the middle row's lower channel carries the most M6. Top-route-2's is in
[runs/uster_top_final.png](runs/uster_top_final.png), the routed partition in
[runs/uster_part_final.png](runs/uster_part_final.png), and trial route-3d's routed partition
(19 router violations) in [runs/uster_part_route3d.png](runs/uster_part_route3d.png).

**Status: not signed off.** The layouts of record are still those of commit 504ceb3: the
partition vt-part-1 (signoff-part-6) and the top vt-top-1 (signoff-top-6), each the routed
database with the threshold-voltage ECO ([runs/vt-eco.rst](runs/vt-eco.rst)); both were made
stage by stage in a clean clone, not by one `make signoff`. This README's figures come from those
runs unless a row names another. The locked limits were copied again (commit 870bf9f): each level
now has its outline at RTL freeze as a goal on `die_area_um2`, and the top's limits no longer name
the SRAMs, so the top's power and IR groups run.

Changes since the layouts of record, each tried on its own but not yet in a signed-off layout:

- The partition's band under the SRAM row, where the router's last violations lay: each pair
  of neighbouring macros shares one read register (commit 7a86806, an RTL change after the
  freeze whose reason is the router report), the write-mask ties are one for eight pins
  (159e29f, with the tree stage's fault that undid it mended in aca83c8), and a partial blockage
  holds that band to 45% cells (cdb5589). In route-3d the router finished its 20 passes with 19
  violations in 51 minutes, against clean-part-1's 434 in 2 h 18 min; 12 of them lie at SRAM 0's
  south-west corner and 6 on two SRAM write-clock wires. Sign-off's routing, drc, lvs and slack
  groups on it without the threshold-voltage ECO (signoff-part-7): 3 shorts, 5 DRC markers in 2
  rules and 2 LVS shorts (26 and 43 in 6 rules on vt-part-1), but setup -84.3 ps at SS on the A2
  loop of admission, whose synthesis varies from 35 to 39 stages
  ([runs/partition-route.rst](runs/partition-route.rst)).
- The top's clock port on the south edge (5e26daf): at the tree stage the taps' target fell from
  563.4 to 485.5 ps at SS and the hold buffers from 8,671 to 8,228 (trials T0 and U,
  [runs/top-clock-trials.rst](runs/top-clock-trials.rst)). The changed plan was reviewed again
  ([doc/design_review.rst](doc/design_review.rst), K1 to K7).
- The top's power grid (50a557d): M8 and M9 at 2 um, every 8 and 10 um. The top's power now
  passes (263.1 mW, top-power-1), but IR on vt-top-1 reads 4.20% against the top's 2%; grids built
  again on that layout read 1.73% with these straps ([runs/top-ir.rst](runs/top-ir.rst)).
- The route stage sizes up the drivers of data nets over 100 ps on the global route's parasitics
  (a423cc2): on trial U's top, 1,681 pins over 100 ps and 148 over 150 ps fell to 620 and 81.

At the current commit `make signoff` rebuilds both levels from synthesis. It has never run whole
in one call.

- Partition (signoff-part-6): 21 groups pass, and slack passes on all its items (setup +3.4 ps at
  SS, was -40.3 ps; hold +10.3 ps at FF). Open: routing (434 router violations), drc, lvs (26
  shorts) and clocks (62.5 ps at TT on 3 pins).
- Top (signoff-top-6 on vt-top-1): 19 groups pass, among them equiv, rtl, bench, gatesim,
  crossings, mutants, coverage, corners, grid, macros, sdc and goals (850.3 M descriptors/s each
  way). Setup is met at every corner (+1.7 ps; -57.9 ps before the ECO). Open: slack (hold -24.6
  ps at FF on 220 endpoints, 1.246 ns in all), clocks (port skew 80.4 ps at SS on 16 of 2,811 port
  registers against 58.8; clock slew 88.5 ps at TT on 20 pins against 60), electrical (215 data
  pins over 150 ps at SS), routing (24 rule hits, 4 shorts), lvs (3 shorts), drc (8 deck rules
  beyond a stock block's, most M6 wider than 640 nm in the busy channel), levels (the partition
  is open), and IR (4.20%, top-power-1). Both runs wrote their figures to runs/signoff.csv with
  `--record`.

Every miss is listed in [signoff/pending](signoff/pending). Own checks on vt-part-1 and vt-top-1
(own-checks-part-3, own-checks-top-3, flat-timing-3): scan shift passes at both levels (4 and 36
chains), the four-state reset check passes at both; clock slew and the targets pass on the
partition and fail on the top (46 clock pins over 80 ps at SS, worst 161.6 ps; clk skew 140.0 ps
and insertion 707.4 ps at SS); the top's floorplan check passes (channels 11.88 and 11.07 um,
nothing in the notch); the IR sum and flat timing fail (flat setup met, flat hold -24.6 ps at FF
and -0.5 ps at SS, up to 18.8 ps worse than either level alone). Coverage passed in
signoff-top-6 and signoff-part-6 on the RTL before 7a86806. RTL freeze is declared at commit
1a9c283, with one change since (see the plan's status section), on which CI's bench, mutants and
coverage steps pass.

## Targets and results

Figures come from the runs named; the run table ([runs/runs.rst](runs/runs.rst)) gives the
commit of each. The partition's figures come from sign-off's run on its extracted layout
(signoff-part-6 on vt-part-1), which reads the SRAM's typical-only view, so paths through the SRAM
are estimates. The top's come from its sign-off run signoff-top-6 on vt-top-1, or from the
project's own checks on that layout (own-checks-top-3).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | partition +3.4 ps (-40.3 ps before the ECO); top +1.7 ps (-57.9 ps before) | signoff-part-6, signoff-top-6 |
| hold at FF | 5 ps uncertainty (15 ps margin kept for Stepping B) | partition +10.3 ps (45 endpoints under the 15 ps margin at the final stage); top -24.6 ps on 220 endpoints (-39.6 ps on 548 before the ECO) | signoff-part-6, signoff-top-6, vt-part-1 |
| register clock | 100 MHz, asynchronous | constrained; bridge crossing bounded by set_max_delay | early-1 |
| port budgets | arrivals 500 ps, dequeues 590, PFC in 420, PFC out 530, register port 4.0 ns | in the SDC; sign-off's early sdc check passes | early-1 |
| max transition | 150 ps data (flow repairs to 100), 80 ps clock | partition: electrical passes, clock pins at most 78.6 ps at SS but 62.5 ps at TT on 3 pins against sign-off's 60; top: 215 data pins over 150 ps at SS (337 before the ECO), 46 clock pins over 80 ps at SS (worst 161.6 ps) | signoff-part-6, own-checks-part-3, signoff-top-6, own-checks-top-3 |
| Vt mix | SLVT at most 25% of cells | partition 7.1% of 51,034 cells; top 9.3% of 50,874 (after the ECO; 5.5% and 8.8% before) | vt-part-1, vt-top-1 |
| partition outline | 1.6:1 at 52% starting utilization | 160.1 x 100.2 um, 1.598, 51.9% (57.3% placed) | place-4 |
| routing layers | partition M1-M5, top M7, M8-M9 power | partition routed on M2-M5: 434 router violations (26 shorts, 43 DRC markers in 6 rules), mostly under the SRAM row; top routed on M2-M7: 24 router violations, 4 shorts, most in the channel between partitions 1 and 4 | route-2, signoff-part-1, top-route-4, signoff-top-4 |
| channels | at most 12 um | 11.88 um between columns, 11.07 um between rows in the routed top (the floorplan rounds the partitions' pitch down); 12.31 and 13.23 um in top-route-2 | own-checks-top-2, own-checks-top-1 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.29% VDD, 0.25% VSS (fed over its M5 pins); top 4.20% VSS and 4.04% VDD on vt-top-1, and 1.73% with the grid of 50a557d built again on that layout; no sum under 3% yet | signoff-part-1, top-power-1, IR trial v12 |
| sustained rate | 850 M descriptors/s each way | 850.3 arrivals, 850.3 dequeues per partition | bench workload |
| size | about 23,000 cells per partition, 14,000 at the top (the specification's estimate); the plan derives 40,500 and 17,100 from the flip-flops each unit needs | 40,483 per partition (40,300 before 7a86806), 17,105 at the top (synthesis); about 51,000 and 50,000 placed | route-3b, release-depths, vt-top-1 |
| mutants | 26 of 30 and 14 of 20 | partition 27 of 30 and 16 of 20; top 29 of 30 and 18 of 20 | signoff-part-1, mutants-3 |
| coverage | 90% of lines and branches at each level | partition 100% and 100%, top 100% and 98.0% | signoff-part-1, coverage-1 |
| clock skew, insertion | 60 ps within a level; insertion about 260 ps in the partition and about 500 ps at the top (plan) | partition 36.6 ps, 271.7 ps at SS; top clk 140.0 ps, 707.4 ps at SS (mgmt_clk 42.4 ps, 247.9 ps); port registers 80.4 ps from their mean at SS on 16 of 2,811 | own-checks-part-3, own-checks-top-3, signoff-top-6 |
| Stepping B | hold 10 ps, data transition 100 ps, at most 3% of cells changed, hold buffers under 8% of cell area | partition (on vt-part-1): 1,062 of 1,531 cells changed, hold +2.0 ps at FF, hold buffers 3.52%, equivalence and the frozen checks pass; setup -19.9 ps on 40 endpoints, 101 data pins over 100 ps, 1,386 router violations and 6 SRAM clock nets open after the route; top not run ([doc/eco_record.rst](doc/eco_record.rst)) | stepb-part-1, signoff-b-part-2 |

## Closed and open

Closed: the specification and interface document, the review tables (the plan's and the clock
port's move), the full RTL of both levels (frozen at commit 1a9c283, one change since), the reference model and the self-checking top-level
testbench (twelve runs, all passing, including the sustained-rate run) with mutants above the
bar at both levels, constraints for both modes at both levels, scan stitched by location at both
levels, the floorplan check, both levels' layouts to GDS from `make signoff` (the partition's
views written one corner a session), a threshold-voltage ECO on both routed databases that met
setup at both levels without moving a wire, and a whole `signoff` run on each level's layout of
record.
The own checks that pass on the final databases: scan shift (4 of 4 partition chains, 36 of 36 at
the top), the four-state reset check at both levels, coverage, on the partition clock slew at
every clock pin and the targets (SLVT share, skew, insertion, floorplan), and on the top the
floorplan check (channels, margins, notch, pins, scan).

Open, each with its figure in [signoff/pending](signoff/pending):
- the partition is 1.75 times and the top 1.2 times the specification's estimated cell count
  (the plan now derives the size from the flip-flops);
- the partition's routing, DRC and LVS (434 router violations, 26 shorts, 43 DRC markers) and
  clock slew at TT (62.5 ps on 3 pins against 60). The violations lay in the 10 um band under the
  SRAM row, where every channel's wires turn; route-3d's changes took most of them out of it, and
  its setup after the route stage (-68.7 ps on the A2 loop, whose synthesis varies from 35 to 39
  stages) is not yet closed;
- the top's clock tree: clk skew 140.0 ps and insertion 707.4 ps at SS against the plan's 60 and
  about 500 (insertion set by the farthest partition pin; the port's move to the south edge is
  not yet in a routed top), port skew 80.4 ps on 16 of 2,811 port registers, 46
  clock pins over 80 ps at SS (worst 161.6 ps, a far leaf's long net); with it the top's hold
  (-24.6 ps at FF on 220 endpoints after the ECO) and 215 data pins over 150 ps
  ([runs/top-clock-trials.rst](runs/top-clock-trials.rst), [runs/top-route.rst](runs/top-route.rst),
  [runs/vt-eco.rst](runs/vt-eco.rst)). The tap roots at the centre of their buffers (8d9557b)
  took a route-stage trial from -20.0 to -9.8 ps of hold and from 54 to 21 clock pins over 80 ps,
  and are not yet in a routed top;
- the busiest stretch of channel, between partitions 1 and 4 (x 260 to 340 um, y 116 to 127 um),
  which holds most of the global router's overflow and most of top-route-4's 24 router
  violations (4 shorts) and DRC markers;
- the top's IR drop (4.20% on vt-top-1 against 2%) and so the IR sum of the two levels; the new
  grid has not yet been through a routed top;
- flat timing across the hierarchy fails with both levels (flat setup met, hold -24.6 ps at FF
  and -0.5 ps at SS), and reads hold up to 18.8 ps worse than either level alone
  (flat-timing-3);
- the ECO that adds cells has not run to a routed result. flow/eco.tcl (`make eco-top`, outside
  the chain to the final stage) repairs clock and data slew, setup and hold on the extracted
  top-route-4 and routes the changed nets again on the routed database. Twenty new buffers
  spread over the top route again (774 violations after two passes), but the 616 to 2,009
  buffers that hold repair puts at the channels' edge registers take the router's first pass to
  hundreds of thousands of violations and break the wires of nets it was meant to keep
  ([runs/top-eco.rst](runs/top-eco.rst)). The top's remaining hold misses need such buffers: the
  threshold-voltage ECO has no data cell left to slow on them;
- the threshold-voltage ECO stage as committed (its clock phase weighted towards real misses and
  checked against the constraints read again, commits 581094f and 53be4d8, and the constraints
  read again after extraction, 58cc0a2) differs from the stage of 504ceb3 that made the layouts
  of record. On the top it ran as trial vt9 (signoff-top-7): hold -18.5 ps at FF on 156
  endpoints against -24.6 ps on 220, but port skew 96.7 ps on 32 port registers against 80.4 on
  16 and one shift path 0.5 ps short of hold at SS, so its clock phase needs a guard on the port
  registers' spread. The layouts of record were made by running the stages one by one in the
  clean clone rather than by `make`;
- `make signoff` has not yet run whole in one call from a clean checkout: at commit cd9ce28 it
  built both levels in a clean clone (the partition's stages reused by their hashes from
  clean-part-1) and ran the partition's sign-off, and the session ended during the top's
  sign-off; its remaining steps were then run one by one in that clone. The threshold-voltage
  ECO stages, the final stages after them and both sign-off runs of record were likewise run one
  by one in that clone at 504ceb3 (the top's ECO at 504ceb3 less its last change, which only
  stopped the stage writing its own extracted database). At the current commit `make signoff`
  rebuilds both levels from synthesis, which has never fitted in one session (about 9 hours,
  most of it in the two detailed routes).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, synthesizes and places
the partition (failing on an unconstrained endpoint, an SDC name that matches nothing, an illegal
macro or an unconnected supply), synthesizes the top, holds the placed partition to its floorplan
and scan targets (`scripts/check_floorplan.tcl`), measures line and branch coverage of both
levels (`scripts/coverage.py`, failing under 90%), runs each own check on a bad input (coverage,
scan shift, four-state reset, hold-buffer share), and runs `signoff run --early` on the placed partition and the
top's netlist. `make help` lists the flow's stages; each stage keeps its database under
`build/LEVEL/STAGE/` and runs again only when the content of its inputs changes.

`make signoff` builds both levels to GDS, runs `signoff` on each in full, and then the project's
own checks: the scan shift simulation through every chain (`scripts/scan_shift.py`), the
four-state reset check in Icarus (`scripts/xcheck/`), the clock slew at every clock pin at each
corner and mode (`scripts/check_clock_slew.tcl`), the targets `signoff` does not measure, flat
timing across the hierarchy, the IR drops of both levels added, and coverage. The partition's
sign-off runs beside the top's layout stages. Sign-off exits 0 when every miss is on the pending
list (SIGNOFF OPEN), so its step counts as passed only on SIGNOFF PASS. It has not yet run whole
in one call from a clean checkout (see the open items above). `make eco-top` runs the top's ECO
trial on its routed database (`ECO_REPAIRS` names the repairs, `ECO_RESUME=1` starts again from
its repaired database); it is not in the chain to the final stage. `make stepping-b-part` and
`make stepping-b-top` run the Stepping B ECO on each level's routed base database
(flow/stepping_b.tcl, [runs/stepping-b.rst](runs/stepping-b.rst)), `make signoff-b-part` and
`make signoff-b-top` sign it off with signoff/uster_part_b.toml and uster_top_b.toml, and
`make hold-share-part` and `make hold-share-top` measure the hold buffers' share of the cell area
(`scripts/hold_share.py`, failing over 8%). They are not yet part of `make signoff`.

Tools: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, GNU make, Python 3, and OpenROAD Flow Scripts' ASAP7 platform at `$FLOW_HOME`
(`/opt/orfs/flow`), whose files are used where they lie.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (`part_*` partition units, `top_*` top units, `lib_*` wrappers) |
| macros/ | behavioural model of the `fakeregfile_128x64` SRAM with its real pins |
| model/, tb/ | reference model and top-level testbench |
| constraints/ | SDC per level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| scripts/ | the project's own checks (floorplan and scan, scan shift, four-state reset, coverage, clock slew) and the bump source generator |
| mk/ | make fragments of the own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, layout pictures, and signoff.csv, the recorded sign-off figures written by `signoff run --record` |
