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

![routed top](runs/uster_top_signoff2.png)

The routed top of make-signoff-2 (commit 69f1c9e, final stage, picture by flow/image.tcl): the
eight partitions in an L around the empty notch, M6 (blue) along the channels and over the
partitions, M7 (pink) across them. The notch now starts at the north row's south edge, so the
channel above partition 5 is whole; in make-signoff-1 (commit 22d14d9,
[runs/uster_top_signoff1.png](runs/uster_top_signoff1.png)) a strip half a channel high lay
there and held every router violation and LVS short of that run. top-route-4's picture is in
[runs/uster_top_route4.png](runs/uster_top_route4.png). The routed partition of record
(make-part-2, SRAM row along the north edge from the west corner, pins on the south edge) is in
[runs/uster_part_final.png](runs/uster_part_final.png).

**Status: not signed off.** The partition passes sign-off; the top does not.

- Partition: `make THREADS=8 final-part` in a clean clone of commit 4035d10 built it from
  synthesis to GDS and timing views in 66 minutes (make-part-2), with no router violation, and
  again byte for byte at commit 951d2fe (make-part-3). `signoff run signoff/uster_part.toml
  --record` on that layout (signoff-part-9, at commit 3daa26a, whose flow is that of 4035d10)
  says SIGNOFF PASS: setup +10.4 ps at SS, hold +11.6 ps at FF, routing, DRC, LVS, clocks, IR and
  the rest, and so does the partition's sign-off inside make-signoff-1 (signoff-part-10). The
  project's own checks on it pass (scan shift of the 4 chains, the four-state reset check, clock
  slew at every clock pin and corner, the targets and the floorplan check; own-checks-part-4 and
  own-checks-top-4). What closed it is in [runs/synthesis.rst](runs/synthesis.rst) and
  [runs/partition-route.rst](runs/partition-route.rst): ABC's default script had rebuilt the
  adders as ripple chains (-161 ps at SS before any wire), the SRAM row now starts at the west
  edge, the SRAM clock jogs on M4 keep the default width, and the bands along the pins and under
  the SRAM row are held to 50% and 45% cells during placement.
- Top: its layout of record is now make-signoff-2, built by `make THREADS=8 signoff` in a clean
  clone of commit 69f1c9e over make-part-3 (the partition's stages were up to date in that
  clone, so the call did not build them). Its sign-off (signoff-top-8) was still running when
  this was written; the groups it had finished pass but for slack (hold -0.1 ps at FF on 1 of
  15,605 endpoints, setup met at every corner), electrical (24 data pins over 150 ps at SS, worst
  192.9 ps), routing (36 rule hits, 8 shorts) and lvs (6 shorts). Clocks now pass, port skew
  included, and so does IR (1.67% on VDD and 1.70% on VSS against 2%). The router's violations
  lie in the row channel between partitions 1 and 4 and at one crossing of the channels, none
  beside the notch. Its drc, mutants and levels groups and the own checks had not finished.
- make-signoff-1 (commit 22d14d9, signoff-top-7 and own-checks-top-4), the top before it, passes
  19 groups and levels, and misses slack (hold -9.2 ps at FF on 5 PFC inputs), clocks (port skew
  86.1 ps at SS on 32 of 2,808 port registers against 58.8), electrical (42 data pins over
  150 ps), routing (22 rule hits), lvs (4 shorts), drc (2 rules, 4 markers) and ir (VDD 2.29%),
  nearly all in the 5.5 um strip between partition 5 and the notch.

Make-signoff-2 carries three changes over make-signoff-1, judged first at the global route
([runs/top-route.rst](runs/top-route.rst)): the notch's south edge moved to the north row (trial
notch1), a clock net that gets a far chain gives its near loads as many buffers, which keeps
every port register within 32 ps of the mean at SS on the global route against -44 to +70 ps,
and the tree's pads are `BUFx4f` except the last. Its detailed route took 3 h 00 min and left 39
violations; after the threshold-voltage ECO (621 swaps) the flow's extraction read setup +4.2 ps,
hold -0.1 ps at FF and 24 slew violations. Its partition sign-off passes again (signoff-part-11).
Since then the route stage scales the kit's layer RC to the top's own extraction (commit
8051b4b, trial rc3), since nets repaired to 100 ps on the kit's RC came out far over it once
routed, and the partition pins' clock drops are staged every 70 um instead of 90 um (commit
8e0de2c, trial dr1); neither change has been routed yet.

`make signoff` has not yet finished in one call that builds both levels: make-signoff-1 and -2
start from a partition that a previous make call built (70 minutes), and the top's detailed
route alone takes 2 h 40 min or more at 8 threads.

Every miss is listed in [signoff/pending](signoff/pending). Own checks on make-signoff-1
(own-checks-top-4): scan shift (36 chains), the four-state reset check and coverage pass; the
top's clock slew fails on 2 drop stages (88.3 and 84.5 ps at TT against 80), its targets fail
(clk skew 143.3 ps and insertion 605.0 ps at SS), flat timing fails on hold (-9.2 ps at FF), and
the IR sum could not run for lack of the sign-off's report. The final-stage floorplan check had
lost the chains at hold buffers and now traces through them (commit b18ec9d). RTL freeze is
declared at commit 1a9c283, with one change since (see the plan's status section), on which CI's
bench, mutants and coverage steps pass.

## Targets and results

Figures come from the runs named; the run table ([runs/runs.rst](runs/runs.rst)) gives the
commit of each. The partition's figures come from sign-off's run on its extracted layout
(signoff-part-9 on make-part-2, commit 4035d10's flow), which reads the SRAM's typical-only view,
so paths through the SRAM are estimates, and from the own checks on that layout
(own-checks-part-4). The top's come from its sign-off run signoff-top-7 on make-signoff-1
(commit 22d14d9), or from the project's own checks on that layout (own-checks-top-4), since the
sign-off of make-signoff-2 (signoff-top-8) had not finished; its figures so far are in the status
above.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | partition +10.4 ps (-23.4 ps on the extracted route before the ECO); top +15.1 ps (+18.0 ps on the flow's extraction before the threshold-voltage ECO) | signoff-part-9, make-part-2, signoff-top-7, make-signoff-1 |
| hold at FF | 5 ps uncertainty (15 ps margin kept for Stepping B) | partition +11.6 ps (15 endpoints under the 15 ps margin at the final stage); top -9.2 ps on 5 PFC inputs, 22.9 ps in all (-25.5 ps on the flow's extraction before the ECO, 122 endpoints under 15 ps after it) | signoff-part-9, make-part-2, signoff-top-7, make-signoff-1 |
| register clock | 100 MHz, asynchronous | constrained; bridge crossing bounded by set_max_delay | early-1 |
| port budgets | arrivals 500 ps, dequeues 590, PFC in 420, PFC out 530, register port 4.0 ns | in the SDC; sign-off's early sdc check passes | early-1 |
| max transition | 150 ps data (flow repairs to 100), 80 ps clock | partition: no data pin over 150 ps (worst 131.8 ps at SS), every clock tree pin at or under 69.5 ps at SS, 63.7 at TT and 60.5 at FF, register clock pins at most 38.9 ps at TT against sign-off's 60; top: 42 data pins over 150 ps at SS, 28 at TT, 14 at FF (worst 313.9 ps), register clock pins within sign-off's 60 ps at TT, 2 clock tree pins over 80 ps at every corner (drop stages, 88.3 ps at TT) | signoff-part-9, own-checks-part-4, signoff-top-7, own-checks-top-4 |
| Vt mix | SLVT at most 25% of cells | partition 4.5% of 50,148 cells; top 9.1% of 44,936 | own-checks-part-4, own-checks-top-4 |
| partition outline | 1.6:1 at 52% starting utilization | core 160.272 x 100.170 um (1.600), fixed at its RTL-freeze size; 52.6% at the start for the current netlist; die 16,337 um2 against the goal of 16,400 | make-part-2, signoff-part-9 |
| routing layers | partition M1-M5, top M7, M8-M9 power | partition routed on M2-M5 with no router violation, DRC and LVS clean; top routed on M2-M7: 22 router violations, 6 shorts, all in the strip between partition 5 and the notch; LVS 4 shorts there; DRC 2 rules beyond a stock block's (4 markers) | make-part-2, signoff-part-9, make-signoff-1, signoff-top-7 |
| channels | at most 12 um | 11.88 um between columns, 11.07 um between rows in the routed top (the floorplan rounds the partitions' pitch down) | own-checks-top-4 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.21% VDD, 0.18% VSS (fed over its M5 pins); top 2.29% VDD (at a clock drop's pads in the south margin) and 1.99% VSS, 255 mW, which with the partition's would sum to 2.50% and 2.17%; the own sum check could not run without the sign-off's report | signoff-part-9, signoff-top-7, own-checks-top-4 |
| sustained rate | 850 M descriptors/s each way | 850.3 arrivals, 850.3 dequeues per partition | bench workload |
| size | about 23,000 cells per partition, 14,000 at the top (the specification's estimate); the plan derives 40,500 and 17,100 from the flip-flops each unit needs | 42,345 per partition and 17,251 at the top (synthesis, mapped without ABC's AIG rewriting; 40,483 and 17,105 before); 50,148 placed in the partition, 44,936 at the top | make-part-2, top6, make-signoff-1 |
| mutants | 26 of 30 and 14 of 20 | partition 27 of 30 and 16 of 20; top 29 of 30 and 18 of 20 | signoff-part-9, mutants-3 |
| coverage | 90% of lines and branches at each level | partition 100% and 100%, top 100% and 98.0% | signoff-part-9, coverage-1 |
| clock skew, insertion | 60 ps within a level; insertion about 260 ps in the partition and about 500 ps at the top (plan) | partition 43.4 ps at SS and 35.5 ps at FF, insertion 240.6 ps mean and 257.6 ps at most at SS; port registers 15.3 ps from their mean; top clk 143.3 ps, insertion 605.0 ps at SS (mgmt_clk 12.9 ps, 158.0 ps); port registers 86.1 ps from their mean at SS on 32 of 2,808 (the flow at 69f1c9e: within 32 ps on the global route, notch1) | own-checks-part-4, signoff-part-9, own-checks-top-4, signoff-top-7 |
| Stepping B | hold 10 ps, data transition 100 ps, at most 3% of cells changed, hold buffers under 8% of cell area | partition (on make-part-2, stage of 79064cd): 24 groups pass, among them slack (setup +1.1 ps at SS, hold +3.4 ps at FF), electrical (no data pin over 100 ps, worst 99.8 ps), equiv, frozen and parasitics; 951 cells changed of 1,531, hold buffers 3.51%; open: the route's 83 violations beside the VSS stripe at x 76.4 um (81 rule hits, 13 LVS shorts, 9 DRC markers), where stepb-part-8 had 3. Top (on make-signoff-1): the base has 3,339 data pins over 100 ps on 1,944 nets, more than the 1,348 cells (3%) that the ECO may change; the repair changes 2,794, and the route of its 4,505 nets stood at 19,916 violations after its second pass when stopped; structure, equiv, frozen and placement pass on the repaired database ([doc/eco_record.rst](doc/eco_record.rst)) | stepb-part-10, signoff-b-part-10, stepb-part-8, stepb-top-1, stepb-top-2, signoff-b-top-1 |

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
On the top, the own checks that pass on make-signoff-1 are scan shift (36 of 36 chains), the
four-state reset check, coverage and the floorplan check (with chains traced through hold
buffers), and sign-off's levels group passes over the partition of record.

Open, each with its figure in [signoff/pending](signoff/pending):
- the partition is 1.8 times and the top 1.2 times the specification's estimated cell count
  (the plan derives the size from the flip-flops);
- on make-signoff-1, the 5.5 um strip between partition 5 and the notch: the router's 22
  violations, 4 LVS shorts, 2 of the 4 DRC markers and most of the 42 data pins over 150 ps;
  the floorplan now gives the strip a whole channel (notch1, 69f1c9e), routed in make-signoff-2;
- the top's clock: port skew 86.1 ps at SS against 58.8 on make-signoff-1, behind the tree's far
  chains, met on make-signoff-2, whose far chains' near loads get matching buffers; clk
  skew 143.3 ps and insertion 605.0 ps at SS against the plan's 60 and about 500, set by the
  partition pins' lead; 2 drop stages of 84 um at 88.3 and 84.5 ps at TT against 80, now
  staged every 70 um (dr1, not routed) ([runs/top-route.rst](runs/top-route.rst));
- the top's hold: -9.2 ps at FF on PFC inputs on make-signoff-1 (the route stage's drive rounds
  speed them up after its hold repair), -0.1 ps on one endpoint on make-signoff-2; flat timing
  on make-signoff-1 fails on hold (-9.2 ps at FF, and -8.7 ps in shift on partition 3's
  arr_drop_handle[38]);
- the top's IR drop: 2.29% on VDD against 2% on make-signoff-1 at a clock drop's pads, 1.67% on
  make-signoff-2 with `BUFx4f` pads; the IR sum's own check needs a whole sign-off run;
- the kit's layer RC underestimates the top's extracted wires (capacitance 1.22 and 1.31 times
  on M4 and M6): the route stage now scales it (8051b4b), not yet routed;
- Stepping B: see the table above and [doc/eco_record.rst](doc/eco_record.rst); at the top the
  base leaves far more data pins over 100 ps than the ECO's 3% of cells can repair;
- the ECO that adds cells at the top has not run to a routed result ([runs/top-eco.rst](runs/top-eco.rst));
- the top's router leaves 39 violations in make-signoff-2 (36 rule hits, 8 shorts, 6 LVS
  shorts), in the row channel between partitions 1 and 4 and at a spot of piled clock pads and
  hold buffers in the same channel; 24 data pins over 150 ps at SS;
- `make signoff` has not finished in one call from a clean checkout: make-signoff-1 and -2 start
  from a partition that a previous make call built, and make-signoff-2's top sign-off was running
  when this was written.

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
| scripts/ | the project's own checks (floorplan and scan, scan shift, four-state reset, coverage, clock slew), the bump source generator and the comparison of estimated with extracted wire RC |
| mk/ | make fragments of the own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review |
| doc/integration.rst | integration notes: ports and budgets, clocks, power and bumps, scan, the hand-off views (`make handoff`) and known limits |
| runs/ | run table, run records, layout pictures, and signoff.csv, the recorded sign-off figures written by `signoff run --record` |
