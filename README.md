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

![routed top](runs/uster_top_signoff1.png)

The routed top of make-signoff-1 (commit 22d14d9, final stage, picture by flow/image.tcl): the
eight partitions in an L around the empty notch, M6 (blue) along the channels and over the
partitions, M7 (pink) across them. The strip between partition 5 and the notch is half a channel
high, and it holds every router violation left in that run. top-route-4's picture is in
[runs/uster_top_route4.png](runs/uster_top_route4.png). The routed partition of record
(make-part-2, SRAM row along the north edge from the west corner, pins on the south edge) is in
[runs/uster_part_final.png](runs/uster_part_final.png).

**Status: not signed off.** The partition passes sign-off; the top does not.

- Partition: `make THREADS=8 final-part` in a clean clone of commit 4035d10 built it from
  synthesis to GDS and timing views in 66 minutes (make-part-2), with no router violation.
  `signoff run signoff/uster_part.toml --record` on that layout (signoff-part-9, at commit
  3daa26a, whose flow is that of 4035d10) says SIGNOFF PASS: setup +10.4 ps at SS, hold +11.6 ps
  at FF, routing, DRC, LVS, clocks, IR and the rest. The project's own checks on it pass (scan
  shift of the 4 chains, the four-state reset check, clock slew at every clock pin and corner,
  the targets and the floorplan check; own-checks-part-4). What closed it is in
  [runs/synthesis.rst](runs/synthesis.rst) and [runs/partition-route.rst](runs/partition-route.rst):
  ABC's default script had rebuilt the adders as ripple chains (-161 ps at SS before any wire), the
  SRAM row now starts at the west edge, the SRAM clock jogs on M4 keep the default width, and the
  bands along the pins and under the SRAM row are held to 50% and 45% cells during placement.
- Top: its layout of record is still vt-top-1 of commit 504ceb3 (signoff-top-6), built stage by
  stage over an older partition. `make THREADS=8 signoff` now runs in a clean clone of commit
  22d14d9 (make-signoff-1). In it the partition's sign-off says SIGNOFF PASS again
  (signoff-part-10) and the top ran by make through its detailed route and threshold-voltage
  ECO: the router left 22 violations after 20 passes, all at the notch's south edge, and on the
  flow's extraction setup is +14.6 ps, hold -9.6 ps at FF on PFC inputs and 42 data pins are over
  150 ps. Its final stage, the top's sign-off and the own checks had not finished when this was
  written. The clock leaves of the top's tree are now split and moved to their registers, which
  keeps every clock pin at or under 62.0 ps at SS and 55.5 ps at TT on the global route (84.4 ps
  at TT before, trial grid3), and M8 straps every 4.8 um leave M6 over the partitions to the
  east-west wires ([runs/top-route.rst](runs/top-route.rst)). What the route leaves sits in the
  5.5 um strip between partition 5 and the notch, where the PFC pins' registers and the wires
  along the east side share the rows.

`make signoff` has not yet finished in one call: make-signoff-1 started from a clone whose
partition make-part-3 had built in a previous call (70 minutes, byte for byte make-part-2's
layout and views), and its top's detailed route alone took 2 h 41 min at 8 threads.

- Top (signoff-top-6 on vt-top-1): 19 groups pass, among them equiv, rtl, bench, gatesim,
  crossings, mutants, coverage, corners, grid, macros, sdc and goals (850.3 M descriptors/s each
  way). Setup is met at every corner (+1.7 ps; -57.9 ps before the ECO). Open: slack (hold -24.6
  ps at FF on 220 endpoints, 1.246 ns in all), clocks (port skew 80.4 ps at SS on 16 of 2,811 port
  registers against 58.8; clock slew 88.5 ps at TT on 20 pins against 60), electrical (215 data
  pins over 150 ps at SS), routing (24 rule hits, 4 shorts), lvs (3 shorts), drc (8 deck rules
  beyond a stock block's, most M6 wider than 640 nm in the busy channel), levels (read from the
  partition of its own time), and IR (4.20%, top-power-1).

Every miss is listed in [signoff/pending](signoff/pending). Own checks on vt-top-1
(own-checks-top-3, flat-timing-3): scan shift passes (36 chains) and the four-state reset check
passes; clock slew and the targets fail (46 clock pins over 80 ps at SS, worst 161.6 ps; clk skew
140.0 ps and insertion 707.4 ps at SS); the top's floorplan check passes; the IR sum and flat
timing fail (flat setup met, flat hold -24.6 ps at FF and -0.5 ps at SS, on vt-part-1 and
vt-top-1). RTL freeze is declared at commit 1a9c283, with one change since (see the plan's
status section), on which CI's bench, mutants and coverage steps pass.

## Targets and results

Figures come from the runs named; the run table ([runs/runs.rst](runs/runs.rst)) gives the
commit of each. The partition's figures come from sign-off's run on its extracted layout
(signoff-part-9 on make-part-2, commit 4035d10's flow), which reads the SRAM's typical-only view,
so paths through the SRAM are estimates, and from the own checks on that layout
(own-checks-part-4). The top's come from its sign-off run signoff-top-6 on vt-top-1 (commit
504ceb3), or from the project's own checks on that layout (own-checks-top-3).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | partition +10.4 ps (-23.4 ps on the extracted route before the ECO); top +1.7 ps (-57.9 ps before) | signoff-part-9, make-part-2, signoff-top-6 |
| hold at FF | 5 ps uncertainty (15 ps margin kept for Stepping B) | partition +11.6 ps (15 endpoints under the 15 ps margin at the final stage); top -24.6 ps on 220 endpoints (-39.6 ps on 548 before the ECO) | signoff-part-9, make-part-2, signoff-top-6 |
| register clock | 100 MHz, asynchronous | constrained; bridge crossing bounded by set_max_delay | early-1 |
| port budgets | arrivals 500 ps, dequeues 590, PFC in 420, PFC out 530, register port 4.0 ns | in the SDC; sign-off's early sdc check passes | early-1 |
| max transition | 150 ps data (flow repairs to 100), 80 ps clock | partition: no data pin over 150 ps (worst 131.8 ps at SS), every clock tree pin at or under 69.5 ps at SS, 63.7 at TT and 60.5 at FF, register clock pins at most 38.9 ps at TT against sign-off's 60; top: 215 data pins over 150 ps at SS (337 before the ECO), 46 clock pins over 80 ps at SS (worst 161.6 ps); current flow, not yet through sign-off: 42 data pins over 150 ps on the flow's extraction, every clock pin at or under 62.0 ps at SS and 55.5 ps at TT on the global route | signoff-part-9, own-checks-part-4, signoff-top-6, own-checks-top-3, make-signoff-1 |
| Vt mix | SLVT at most 25% of cells | partition 4.5% of 50,148 cells; top 9.3% of 50,874 (after the ECO; 8.8% before) | own-checks-part-4, vt-top-1 |
| partition outline | 1.6:1 at 52% starting utilization | core 160.272 x 100.170 um (1.600), fixed at its RTL-freeze size; 52.6% at the start for the current netlist; die 16,337 um2 against the goal of 16,400 | make-part-2, signoff-part-9 |
| routing layers | partition M1-M5, top M7, M8-M9 power | partition routed on M2-M5 with no router violation, DRC and LVS clean; top routed on M2-M7: 24 router violations, 4 shorts, most in the channel between partitions 1 and 4 | make-part-2, signoff-part-9, top-route-4, signoff-top-4 |
| channels | at most 12 um | 11.88 um between columns, 11.07 um between rows in the routed top (the floorplan rounds the partitions' pitch down); 12.31 and 13.23 um in top-route-2 | own-checks-top-2, own-checks-top-1 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.21% VDD, 0.18% VSS (fed over its M5 pins); top 4.20% VSS and 4.04% VDD on vt-top-1; on the first top routed over the current grid 2.29% VDD and 1.99% VSS (1.72% and 1.74% with that grid built again on vt-top-1's layout), which with the partition's would sum to 2.50% and 2.17%, though the own sum check has not run on it | signoff-part-9, top-power-1, signoff-top-7, IR trial m8w |
| sustained rate | 850 M descriptors/s each way | 850.3 arrivals, 850.3 dequeues per partition | bench workload |
| size | about 23,000 cells per partition, 14,000 at the top (the specification's estimate); the plan derives 40,500 and 17,100 from the flip-flops each unit needs | 42,345 per partition and 17,251 at the top (synthesis, mapped without ABC's AIG rewriting; 40,483 and 17,105 before); 50,148 placed in the partition, about 50,000 at the top | make-part-2, top6, vt-top-1 |
| mutants | 26 of 30 and 14 of 20 | partition 27 of 30 and 16 of 20; top 29 of 30 and 18 of 20 | signoff-part-9, mutants-3 |
| coverage | 90% of lines and branches at each level | partition 100% and 100%, top 100% and 98.0% | signoff-part-9, coverage-1 |
| clock skew, insertion | 60 ps within a level; insertion about 260 ps in the partition and about 500 ps at the top (plan) | partition 43.4 ps at SS and 35.5 ps at FF, insertion 240.6 ps mean and 257.6 ps at most at SS; port registers 15.3 ps from their mean; top clk 140.0 ps, 707.4 ps at SS (mgmt_clk 42.4 ps, 247.9 ps); port registers 80.4 ps from their mean at SS on 16 of 2,811 | own-checks-part-4, signoff-part-9, own-checks-top-3, signoff-top-6 |
| Stepping B | hold 10 ps, data transition 100 ps, at most 3% of cells changed, hold buffers under 8% of cell area | partition (on make-part-2): 23 groups pass, among them slack (setup +1.5 ps at SS, hold +3.3 ps at FF), equiv, frozen, lvs and parasitics; 670 cells changed, hold buffers 3.53%, the SRAM clock nets held as in the base; open: 1 data pin at 101.7 ps, 11 routing rule hits, 2 DRC markers. Blockages along the SRAM clock nets' double-width wires took away their 4 M5 hits in stepb-part-9, whose other trials were not kept; the committed stage has not run whole since. Top not run ([doc/eco_record.rst](doc/eco_record.rst)) | stepb-part-8, signoff-b-part-7, stepb-part-9 |

## Closed and open

Closed: the specification and interface document, the review tables (the plan's and the clock
port's move), the full RTL of both levels (frozen at commit 1a9c283, one change since), the
reference model and the self-checking top-level testbench (twelve runs, all passing, including
the sustained-rate run) with mutants above the bar at both levels, constraints for both modes at
both levels, scan stitched by location at both levels, the floorplan check, and the partition:
built by `make` from a clean clone in about an hour (make-part-2; its threshold-voltage ECO took
setup from -23.4 to +10.4 ps on the extracted route with 1,253 swaps), and signed off (signoff-part-9, SIGNOFF PASS), with every own
check that applies to it passing (own-checks-part-4: scan shift of 4 of 4 chains, the four-state
reset check, clock slew at every clock pin and corner, the targets and the floorplan check).
On the top, the own checks that pass on vt-top-1 are scan shift (36 of 36 chains), the
four-state reset check and the floorplan check.

Open, each with its figure in [signoff/pending](signoff/pending):
- the partition is 1.8 times and the top 1.2 times the specification's estimated cell count
  (the plan derives the size from the flip-flops);
- no top has been finished over make-part-2, so the top's level check still reads an older
  partition, and the flat timing and the IR sum have no run on the current partition;
- the top's clock tree: clk skew 140.0 ps and insertion 707.4 ps at SS on vt-top-1 against the
  plan's 60 and about 500, port skew 80.4 ps on 16 of 2,811 port registers, 46 clock pins over
  80 ps at SS; with it the top's hold (-24.6 ps at FF on 220 endpoints after the ECO) and 215
  data pins over 150 ps. On the current flow (trial hb2) the tree stage needs 3,833 hold
  buffers, in the kit's delay cells, mostly for the spread inside gated register banks whose
  far halves get extra leaf buffers, and for input ports
  ([runs/top-clock-trials.rst](runs/top-clock-trials.rst));
- the top on the current flow (make-signoff-1, flow's extraction after the threshold-voltage
  ECO): hold -9.6 ps at FF on PFC inputs into their first registers, 42 data pins over 150 ps,
  and the router's 22 violations (6 shorts), all in the 5.5 um strip between partition 5 and
  the notch's south edge; the tree's 1,519 clock pad buffers (``BUFx12f``) are legalized in piles
  at their drop points, one of which the router cleared only in its last passes
  ([runs/top-route.rst](runs/top-route.rst));
- the top's IR drop: 2.29% on VDD against 2% on the first top routed over the current grid
  (signoff-top-7, 4.20% on vt-top-1), and the IR sum, whose own check has not run on it;
- flat timing across the hierarchy failed on vt-part-1 and vt-top-1 (flat hold -24.6 ps at FF
  and -0.5 ps at SS, flat-timing-3);
- the ECO that adds cells at the top has not run to a routed result ([runs/top-eco.rst](runs/top-eco.rst));
- the threshold-voltage ECO stage of the top as committed differs from the one of 504ceb3 that
  made vt-top-1; its clock phase needs a guard on the port registers' spread (trial vt9);
- `make signoff` has not finished in one call from a clean checkout: make-signoff-1 started
  from a partition that a previous make call had built, and its top's stages after the
  threshold-voltage ECO were still running when this was written.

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
| doc/integration.rst | integration notes: ports and budgets, clocks, power and bumps, scan, the hand-off views (`make handoff`) and known limits |
| runs/ | run table, run records, layout pictures, and signoff.csv, the recorded sign-off figures written by `signoff run --record` |
