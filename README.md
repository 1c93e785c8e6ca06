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

![routed partition](runs/uster_part_final.png)

The routed partition (run route-2): the SRAM row on the north edge with its pin channels, logic
below, all pins on the south edge; the wires in red are on M5.

**Status: not signed off.** Figures are from the layout of commit 75f3867 and the sign-off run
signoff-part-1 on it. The partition is routed to GDS (434 router violations left after 20
passes) and has had a whole `signoff` run: 22 groups pass, and routing, drc, lvs, slack (setup
-40.3 ps at SS) and clocks (62.5 ps at TT on 3 pins) fail, each listed in
[signoff/pending](signoff/pending). Its own checks pass on the final database: scan shift, the
four-state reset check, clock slew, and the targets. The top has been placed and given a clock
tree on views of the partition's global route, and its global route was stopped in hold repair,
whose first iteration had not ended after 35 minutes: the top has no routed database, GDS or `signoff` run yet, and its clock
tree is open ([runs/top-clock-trials.rst](runs/top-clock-trials.rst)). RTL freeze is declared
at commit 1a9c283 (see the plan's status section).

## Targets and results

Figures come from the runs named; the run table ([runs/runs.rst](runs/runs.rst)) gives the
commit of each. The partition's figures come from sign-off's run on its extracted layout
(signoff-part-1, layout of commit 75f3867), which reads the SRAM's typical-only view, so paths
through the SRAM are estimates. The top's come from placement, or from trials on views of the
partition's global route, and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | partition -40.3 ps, 436 of 16,621 endpoints, 2.49 ns in all (routed, extracted); top +0.8 ps placed, -56.5 ps after its tree in trial G | signoff-part-1, top-place-2 (retimed), top-clock trial G |
| hold at FF | 5 ps uncertainty (15 ps margin kept for Stepping B) | partition +11.4 ps (routed, extracted); top -84.7 ps after its tree, repair stopped at its buffer limit | signoff-part-1, top-clock trial G |
| register clock | 100 MHz, asynchronous | constrained; bridge crossing bounded by set_max_delay | early-1 |
| port budgets | arrivals 500 ps, dequeues 590, PFC in 420, PFC out 530, register port 4.0 ns | in the SDC; sign-off's early sdc check passes | early-1 |
| max transition | 150 ps data (flow repairs to 100), 80 ps clock | partition: electrical passes; clock pins at most 78.6 ps at SS (own check, every pin), but 62.5 ps at TT on 3 register pins against sign-off's 60; top clock 212 ps in trials | signoff-part-1, route-2, top-clock trial G |
| Vt mix | SLVT at most 25% of cells | partition 5.5% of 51,034 cells; top 5.6% in trial G | route-2, top-clock trial G |
| partition outline | 1.6:1 at 52% starting utilization | 160.1 x 100.2 um, 1.598, 51.9% (57.3% placed) | place-4 |
| routing layers | partition M1-M5, top M7, M8-M9 power | partition routed on M2-M5: 434 router violations, most of them under the SRAM row; sign-off traced 26 shorts and 43 DRC markers in 6 rules (the markers all under SRAMs 0 to 3); top global route 0 overflow after 39 extra iterations | route-2, signoff-part-1 |
| channels | at most 12 um | 12 um | top-place-2 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.29% VDD, 0.25% VSS (fed over its M5 pins); top not run; its bump sources (16 um, on M9) are generated | signoff-part-1 |
| sustained rate | 850 M descriptors/s each way | 850.3 arrivals, 850.3 dequeues per partition | bench workload |
| size | about 23,000 cells per partition, 14,000 at the top | 40,300 per partition, 17,105 at the top (synthesis) | place-4, release-depths |
| mutants | 26 of 30 and 14 of 20 | partition 27 of 30 and 16 of 20; top 29 of 30 and 18 of 20 | signoff-part-1, mutants-3 |
| coverage | 90% of lines and branches at each level | partition 100% and 100%, top 100% and 98.0% | signoff-part-1, coverage-1 |
| clock skew, insertion | 60 ps, 350 ps within a level (plan) | partition 36.6 ps, 271.7 ps at SS (own check on the final database); top register arrivals 236 to 772 ps in trial G | route-2, top-clock trial G |
| Stepping B | hold 10 ps, data transition 100 ps | not started | -- |

## Closed and open

Closed: the specification and interface document, the review table, the full RTL of both
levels (frozen at commit 1a9c283), the reference model and the self-checking top-level
testbench (twelve runs, all passing, including the sustained-rate run) with mutants above the
bar at both levels, constraints for both modes at both levels, the flow through placement at both
levels with scan stitched by location, the floorplan check, the partition's layout to GDS with
its views written one corner a session, and the partition's whole `signoff` run. On the
partition's final database the own checks pass: scan shift (4 of 4 chains), the four-state reset
check (both levels pass on their synthesized netlists too), clock slew at every clock pin, and
the targets (SLVT share, skew, insertion, floorplan).

Open, each with its figure in [signoff/pending](signoff/pending):
- the partition is 1.75 times and the top 1.2 times the planned cell count;
- the partition's routing, DRC and LVS (434 router violations, 26 shorts, 43 DRC markers, mostly
  at the SRAM read multiplexer), setup at SS (-40.3 ps) and clock slew at TT (62.5 ps on 3 pins
  against 60);
- the top: its clock tree (trial G, with the partition pins hung by their views: register
  arrivals 236 to 772 ps, hold repair stopped at its limit), its global route, which needed 40
  extra iterations, and with them its routed database, GDS, IR, and a whole `signoff` run;
- flat timing, the IR sum of the two levels and the top's own checks have not run, for want of
  the top's layout;
- `make signoff` has not run from a clean checkout: the partition's stages were run through make
  one by one in this build (see runs/partition-route.rst), and the top's through a scratch script
  on views of the partition's global route.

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
timing across the hierarchy, the IR drops of both levels added, and coverage. It has not yet
completed, since the top has not been routed.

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
