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
[runs/uster_part_final.png](runs/uster_part_final.png).

**Status: not signed off.** Partition figures are from the layout of commit 75f3867 and the
sign-off run signoff-part-1 on it; a rebuild from a clean checkout of commit f5ef35d (run
clean-part-1) gave the same views, netlist and DEF byte for byte, and `make signoff` in that clone
at commit cd9ce28 ran the partition's sign-off on it again with the same result (signoff-part-4).
The top's layout of record is top-route-4: `make signoff` at commit cd9ce28 in that clean clone
built it over the partition's final views, with the top's own clock trunk (flow/tree_trunk.tcl),
the scan chains restitched in the order of the tree's leaves (flow/scan_reorder.tcl) and the
clock nets globally routed ahead of the signals (flow/global_route_top.tcl). Its detailed route
left 24 violations after 20 passes (2 h 58 min at 10 threads). Its sign-off was run whole again
(signoff-top-4, 68 minutes) after the first run was cut short, and the own checks after it ran
in the same clone (own-checks-top-2, flat-timing-2). Commit 8d9557b, which centres each tap's
root buffer (in a trial: hold at the route stage -9.8 ps instead of -20.0 ps, 21 clock pins over
80 ps instead of 54), has not yet been built to a routed top.

- Partition: 22 groups pass; routing (434 router violations), drc, lvs, slack (setup -40.3 ps
  at SS) and clocks (62.5 ps at TT on 3 pins) fail.
- Top (signoff-top-4 on top-route-4): 19 groups pass, among them equiv, rtl, bench, gatesim,
  crossings, mutants, coverage, corners, grid, macros, sdc and goals (850.3 M descriptors/s each
  way). Open: slack (setup -57.9 ps at SS on 7 endpoints, deq_ready[6] into a clock gate's enable;
  hold -39.6 ps at FF on 548 endpoints, -2.9 ps at SS on 1), clocks (port skew 83.0 ps at SS on 20
  of 2,811 port registers against 58.8; clock slew 88.9 ps at TT on 20 pins against 60),
  electrical (337 data pins over 150 ps at SS), routing (24 rule hits, 4 shorts), lvs (3 shorts),
  drc (8 deck rules beyond a stock block's, most M6 wider than 640 nm in the busy channel), levels
  (the partition fails), and power and IR, which stop on a locked limit that names the SRAMs,
  which at the top lie inside the partitions. The top's row in runs/signoff.csv was written by a
  second whole run on the same layout with `--record` (signoff-top-5), whose record group failed
  only on the pending row it made stale, since removed. The first top layout
  (top-route-2, signoff-top-1) passed 18 groups with hold -65.0 ps on 1,115 endpoints and port
  skew 156.6 ps.

Every miss is listed in [signoff/pending](signoff/pending). Own checks on top-route-4 (in the clean
clone): scan shift passes at both levels (4 and 36 chains), the four-state reset check passes at
both, coverage passes; clock slew and the targets pass on the partition and fail on the top (47
clock pins over 80 ps at SS, worst 161.6 ps; clk skew 166.5 ps and insertion 707.4 ps at SS); the
top's floorplan check passes (channels 11.88 and 11.07 um, nothing in the notch) once its clock
trace follows the trunk's full depth (it stopped at 32 stages and failed one chain before); the
IR sum and flat timing fail (flat setup -57.9 ps, flat hold -39.6 ps at FF and -13.4 ps at SS,
10.5 ps worse than the top alone at SS). RTL freeze is declared at commit 1a9c283 (see the plan's
status section).

## Targets and results

Figures come from the runs named; the run table ([runs/runs.rst](runs/runs.rst)) gives the
commit of each. The partition's figures come from sign-off's run on its extracted layout
(signoff-part-1, layout of commit 75f3867), which reads the SRAM's typical-only view, so paths
through the SRAM are estimates. The top's come from its sign-off run signoff-top-4 on the layout
of top-route-4 (`make signoff` at commit cd9ce28), or from the project's own checks on that layout
(own-checks-top-2).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | partition -40.3 ps, 436 of 16,621 endpoints (routed, extracted); top -57.9 ps, 7 of 15,689 endpoints | signoff-part-1, signoff-top-4 |
| hold at FF | 5 ps uncertainty (15 ps margin kept for Stepping B) | partition +11.4 ps; top -39.6 ps on 548 endpoints (5,653 hold buffers at the tree stage) | signoff-part-1, signoff-top-4, top-route-4 |
| register clock | 100 MHz, asynchronous | constrained; bridge crossing bounded by set_max_delay | early-1 |
| port budgets | arrivals 500 ps, dequeues 590, PFC in 420, PFC out 530, register port 4.0 ns | in the SDC; sign-off's early sdc check passes | early-1 |
| max transition | 150 ps data (flow repairs to 100), 80 ps clock | partition: electrical passes, clock pins at most 78.6 ps at SS but 62.5 ps at TT on 3 pins against sign-off's 60; top: 337 data pins over 150 ps at SS, 47 clock pins over 80 ps at SS (worst 161.6 ps) | signoff-part-1, route-2, signoff-top-4, own-checks-top-2 |
| Vt mix | SLVT at most 25% of cells | partition 5.5% of 51,034 cells; top 8.8% of 50,874 | route-2, own-checks-top-2 |
| partition outline | 1.6:1 at 52% starting utilization | 160.1 x 100.2 um, 1.598, 51.9% (57.3% placed) | place-4 |
| routing layers | partition M1-M5, top M7, M8-M9 power | partition routed on M2-M5: 434 router violations (26 shorts, 43 DRC markers in 6 rules), mostly under the SRAM row; top routed on M2-M7: 24 router violations, 4 shorts, most in the channel between partitions 1 and 4 | route-2, signoff-part-1, top-route-4, signoff-top-4 |
| channels | at most 12 um | 11.88 um between columns, 11.07 um between rows in the routed top (the floorplan rounds the partitions' pitch down); 12.31 and 13.23 um in top-route-2 | own-checks-top-2, own-checks-top-1 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.29% VDD, 0.25% VSS (fed over its M5 pins); top: sign-off stops on the locked SRAM power limit before IR, so no figure and no sum | signoff-part-1, signoff-top-1 |
| sustained rate | 850 M descriptors/s each way | 850.3 arrivals, 850.3 dequeues per partition | bench workload |
| size | about 23,000 cells per partition, 14,000 at the top | 40,300 per partition, 17,105 at the top (synthesis) | place-4, release-depths |
| mutants | 26 of 30 and 14 of 20 | partition 27 of 30 and 16 of 20; top 29 of 30 and 18 of 20 | signoff-part-1, mutants-3 |
| coverage | 90% of lines and branches at each level | partition 100% and 100%, top 100% and 98.0% | signoff-part-1, coverage-1 |
| clock skew, insertion | 60 ps, 350 ps within a level (plan) | partition 36.6 ps, 271.7 ps at SS; top clk 166.5 ps, 707.4 ps at SS (mgmt_clk 42.4 ps, 247.9 ps); port registers 83.0 ps from their mean at SS on 20 of 2,811 | route-2, own-checks-top-2, signoff-top-4 |
| Stepping B | hold 10 ps, data transition 100 ps | not started; the ECO stage it needs does not yet route (trials on top-route-4) | eco trials |

## Closed and open

Closed: the specification and interface document, the review table, the full RTL of both
levels (frozen at commit 1a9c283), the reference model and the self-checking top-level
testbench (twelve runs, all passing, including the sustained-rate run) with mutants above the
bar at both levels, constraints for both modes at both levels, scan stitched by location at both
levels, the floorplan check, both levels' layouts to GDS from `make signoff` (the partition's
views written one corner a session), and a whole `signoff` run on each level's layout of record.
The own checks that pass on the final databases: scan shift (4 of 4 partition chains, 36 of 36 at
the top), the four-state reset check at both levels, coverage, on the partition clock slew at
every clock pin and the targets (SLVT share, skew, insertion, floorplan), and on the top the
floorplan check (channels, margins, notch, pins, scan).

Open, each with its figure in [signoff/pending](signoff/pending):
- the partition is 1.75 times and the top 1.2 times the planned cell count;
- the partition's routing, DRC and LVS (434 router violations, 26 shorts, 43 DRC markers, mostly
  at the SRAM read multiplexer), setup at SS (-40.3 ps) and clock slew at TT (62.5 ps on 3 pins
  against 60);
- the top's clock tree (top-route-4): clk skew 166.5 ps and insertion 707.4 ps at SS against the
  plan's 60 and 350 (insertion set by partition 0's pin), port skew 83.0 ps on 20 of 2,811 port
  registers, 47 clock pins over 80 ps at SS (worst 161.6 ps, a far leaf's long net); with it the
  top's hold (-39.6 ps at FF on 548 endpoints) and setup (-57.9 ps at SS on 7), and 337 data
  pins over 150 ps ([runs/top-clock-trials.rst](runs/top-clock-trials.rst),
  [runs/top-route.rst](runs/top-route.rst)). The tap roots at the centre of their buffers
  (8d9557b) took a route-stage trial from -20.0 to -9.8 ps of hold and from 54 to 21 clock pins
  over 80 ps, and are not yet in a routed top;
- the busiest stretch of channel, between partitions 1 and 4 (x 260 to 340 um, y 116 to 127 um),
  which holds most of the global router's overflow and most of top-route-4's 24 router
  violations (4 shorts) and DRC markers;
- the top's power, IR and so the IR sum of the two levels: sign-off stops on the locked SRAM
  power figure, since the SRAMs are not macros of the top's layout;
- flat timing across the hierarchy fails with both levels (setup -57.9 ps at SS, hold -39.6 ps at
  FF), and reads hold up to 10.5 ps worse at SS and 12.8 ps worse in shift at TT than the top
  through the partition's views (flat-timing-2);
- no ECO has run to a routed result. flow/eco.tcl (`make eco-top`, outside the chain to the final
  stage) repairs clock and data slew, setup and hold on the extracted top-route-4 and routes the
  changed nets again on the routed database. Twenty new buffers spread over the top route again
  (774 violations after two passes), but the 616 to 2,009 buffers that hold repair puts at the
  channels' edge registers take the router's first pass to hundreds of thousands of violations
  and break the wires of nets it was meant to keep; the trials, what they showed and what was
  tried against it are in [runs/top-eco.rst](runs/top-eco.rst);
- `make signoff` has not yet run whole in one call from a clean checkout: at commit cd9ce28 it
  built both levels in a clean clone (the partition's stages reused by their hashes from
  clean-part-1) and ran the partition's sign-off, and the session ended during the top's
  sign-off; its remaining steps (the top's sign-off and the own checks) were then run one by one
  in that clone at the same commit (signoff-top-4, own-checks-top-2, flat-timing-2);

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, synthesizes and places
the partition (failing on an unconstrained endpoint, an SDC name that matches nothing, an illegal
macro or an unconnected supply), synthesizes the top, holds the placed partition to its floorplan
and scan targets (`scripts/check_floorplan.tcl`), measures line and branch coverage of both
levels (`scripts/coverage.py`, failing under 90%), runs each own check on a bad input (coverage,
scan shift, four-state reset), and runs `signoff run --early` on the placed partition and the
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
its repaired database); it is not in the chain to the final stage.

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
