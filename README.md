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

![routed top](runs/uster_top_signoff6.png)

The routed top of make-signoff-6 (make-signoff-5's route of commit 83789c0 with the hold ECO
stage of commits bced406 and 0173cdb, final stage, picture by flow/image.tcl): the eight
partitions in an L around the empty notch, M6 (blue) along the channels and over the partitions,
M7 (pink) across them. Earlier pictures: make-signoff-5
([runs/uster_top_signoff5.png](runs/uster_top_signoff5.png)), make-signoff-4
([runs/uster_top_signoff4.png](runs/uster_top_signoff4.png)), make-signoff-3
([runs/uster_top_signoff3.png](runs/uster_top_signoff3.png)), make-signoff-2
([runs/uster_top_signoff2.png](runs/uster_top_signoff2.png)), make-signoff-1
([runs/uster_top_signoff1.png](runs/uster_top_signoff1.png)) and top-route-4
([runs/uster_top_route4.png](runs/uster_top_route4.png)). The routed partition of record
(make-part-5, SRAM row along the north edge from the west corner, pins on the south edge) is in
[runs/uster_part_final.png](runs/uster_part_final.png).

**Status: not signed off.** The partition of the current RTL passes sign-off (SIGNOFF PASS,
signoff-part-16). The top of the current RTL (make-signoff-6) passes every group of sign-off that
reads its layout (signoff-top-15, run with `--only`), and the whole run on the layout before its
last hold ECO round (signoff-top-14) passed the function, DRC, LVS and IR groups; no top has had
one whole passing run. Stepping B passes at neither level.

Faults found at the ports after the RTL freeze changed the RTL of both levels (Design review,
rows L1 to L10): a lossless arrival over its limit now sets XOFF and is judged against the bound
``C + L + H``, an empty queue clears XOFF only once its counter is within the limit, the shaper
caps its credit after the issue's charge, a PFC request's xoff lies within its enable, and the
register bridge takes each reset view through a synchronizer stage and starts no transfer
during a register reset. The hand-off's Liberty views are now the bounded ones at both levels.

- Partition: `make THREADS=8 final-part` in a clean clone of commit e60e4fe (every partition
  repair) built it from synthesis to GDS and views in 90 minutes (make-part-5), with no router
  violation and no setup swap needed after the route. Its sign-off (signoff-part-14, inside
  make-signoff-5) passes 27 groups: setup +1.3 ps at SS, hold +11.7 ps at FF, routing, DRC, LVS,
  clocks, IR (0.21%), mutants (28 of 30 and 17 of 20); record failed there because the wire
  length moved by 3.7%, and `signoff run --record` on the same layout then said SIGNOFF PASS
  with its figures written to runs/signoff.csv (signoff-part-15). The own checks pass on it (own-checks-part-7: scan shift, four-state reset,
  clock slew at most 70.0 ps, targets, floorplan).
- Top: `make THREADS=8 signoff` in a clean clone of commit 83789c0 (make-signoff-5) reached the
  top's global route with setup +4.5 ps, hold 0.0 ps, 9 data slew violations and the worst clock
  tree pin at 78.1 ps, without overflow. Its detailed route, killed for memory once and started
  again, ended with one violation (M6 spacing to a VSS pad of a channel stack below partition
  4); the threshold-voltage ECO gave setup +12.4 ps and hold -1.0 ps at FF on the flow's
  extraction, and the new hold ECO stage added 13 hold buffers and routed their 26 nets with no
  violation left. Sign-off's timing groups on its final stage (signoff-top-11) pass slack at
  every corner and mode (setup +10.1 ps at SS, hold +5.3 ps at FF) and leave 9 data pins over
  150 ps at SS and 10 port registers outside the clock window; sign-off in full and the own checks had not run when these figures were
  written
  ([runs/top-route.rst](runs/top-route.rst), "nx-2 and make-signoff-5").
- Top, ECO stages again on make-signoff-5's route: the clock phase of the threshold-voltage ECO
  leaves port registers' clock buffers alone (19c707a), and the hold ECO stage buffers slow
  routed nets, clocks each port register more than 45 ps after the mean arrival from the input
  of its leaf buffer, and runs in two rounds, the second on a fresh extraction that gives each
  endpoint still under the hold margin a buffer of its own (bced406, 0173cdb). make-signoff-6
  ran round 1 with `make THREADS=8 hold-eco-top` and round 2 by hand with the stage's command
  on round 1's database. Sign-off's layout groups on it (signoff-top-15) pass: setup +10.0 ps at
  SS, hold +8.6 ps at FF, no data pin over 150 ps, every port register within 46.1 ps of the
  mean, routing, LVS, IR (1.68% VDD, 1.70% VSS) and power (247.2 mW at TT). The whole run on
  make-signoff-5b (signoff-top-14) passed bench, mutants (29 of 30, 19 of 20), coverage, gate
  simulation, equivalence and DRC, and missed only hold by 0.6 ps and port skew on 2 registers,
  the misses that make-signoff-6 removed. The own checks on make-signoff-6 (own-checks-top-8)
  pass scan shift, the four-state reset, clock slew, the floorplan, flat timing and the IR sum,
  and fail the plan's clock targets ([runs/top-route.rst](runs/top-route.rst), "make-signoff-6").

make-signoff-5 and make-signoff-6, which reuses its route, are the first tops with the partition's bounded views (ed24368), clock
gates sharing one drop (11e0b60), the reset tree's leaves kept apart (558685b), routing
blockages over and beside the supply via pads (aeb58cf) and the hold ECO stage (f3e3dcd,
bced406, 0173cdb).

Every miss is listed in [signoff/pending](signoff/pending).

## Targets and results

Figures come from the runs named; the run table ([runs/runs.rst](runs/runs.rst)) gives the
commit of each. The partition's figures come from sign-off's run on its extracted layout
(signoff-part-14 on make-part-5, commit e60e4fe), which reads the SRAM's typical-only view, so
paths through the SRAM are estimates. The top's come from sign-off's runs on
make-signoff-6 (signoff-top-15, the groups that read the layout) and on make-signoff-5b
(signoff-top-14, the whole run), and from the project's own checks on make-signoff-6
(own-checks-top-8); rows that name make-signoff-4 (commit e77bd0a, the RTL before the repairs at
the ports) have not been measured again.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | partition +1.3 ps (the same on the extracted route before the threshold-voltage ECO, which needed no setup swap); top +10.0 ps (make-signoff-6) | signoff-part-16, make-part-5, signoff-top-15 |
| hold at FF | 5 ps uncertainty (15 ps margin kept for Stepping B) | partition +11.7 ps (9 endpoints under the 15 ps margin after the swaps); top +8.6 ps at FF in both modes after the hold ECO's two rounds (40 hold buffers; 56 endpoints under 15 ps at the final stage) | signoff-part-16, make-part-5, signoff-top-15, make-signoff-6 |
| register clock | 100 MHz, asynchronous | constrained; bridge crossing bounded by set_max_delay | early-1 |
| port budgets | arrivals 500 ps, dequeues 590, PFC in 420, PFC out 530, register port 4.0 ns | in the SDC; sign-off's sdc and constrained groups pass | signoff-top-10 |
| max transition | 150 ps data (flow repairs to 100), 80 ps clock | partition: electrical passes at every corner and mode, every clock tree pin at or under 70.0 ps at SS; top (make-signoff-6): electrical passes at every corner and mode (worst data pin 120.1 ps at SS on make-signoff-5b), every clock tree pin at or under 71.2 ps at SS | signoff-part-16, own-checks-part-7, signoff-top-14, signoff-top-15, own-checks-top-8 |
| Vt mix | SLVT at most 25% of cells | partition 2.2% of 50,084 cells; top 7.7% of 45,834 | own-checks-part-7, own-checks-top-8 |
| partition outline | 1.6:1 at 52% starting utilization | core 160.272 x 100.170 um (1.600), fixed at its RTL-freeze size; 52.8% at the start for the current netlist; die 16,337 um2 against the goal of 16,400 | own-checks-part-7, signoff-part-14 |
| routing layers | partition M1-M5, top M7, M8-M9 power | partition routed on M2-M5 with no router violation, DRC and LVS clean (make-part-5); top routed on M2-M7 with no router violation after the hold ECO's rounds; sign-off's routing and LVS pass on make-signoff-6, and its DRC deck finds no marker on make-signoff-5b (not run on make-signoff-6) | make-part-5, signoff-part-16, make-signoff-6, signoff-top-15, signoff-top-14 |
| channels | at most 12 um | 11.88 um between columns, 11.07 um between rows | own-checks-top-7 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.21% (fed over its M5 pins); top 1.68% VDD and 1.70% VSS; the own sum check passes at 1.895% and 1.904% | signoff-part-16, signoff-top-15, own-checks-top-8 |
| sustained rate | 850 M descriptors/s each way | 850.3 arrivals, 850.3 dequeues per partition | bench workload |
| size | about 23,000 cells per partition, 14,000 at the top (the specification's estimate); the plan derives 40,500 and 17,100 from the flip-flops each unit needs | 42,569 per partition (make-part-5) and 17,251 at the top (make-signoff-4's RTL; synthesis maps without ABC's AIG rewriting); 50,084 placed in the partition, 47,014 at the top (make-signoff-4), 45,731 at the global route of make-signoff-5 | make-part-5, top6, make-signoff-4, make-signoff-5 |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20; top 29 of 30 and 19 of 20 | signoff-part-16, signoff-top-14 |
| coverage | 90% of lines and branches at each level | partition 100% and 100%; top 99.8% of lines and 99.5% of branches | signoff-part-16, signoff-top-14 |
| clock skew, insertion | 60 ps within a level; insertion about 260 ps in the partition and about 500 ps at the top (plan) | partition 36.9 ps at SS and 30.7 ps at FF, insertion 270.4 ps at most at SS; port registers 22.0 ps from their mean; top clk 126.5 ps at SS, insertion 586.9 ps at SS (mgmt_clk 13.9 ps, 157.4 ps); port registers within sign-off's 58.8 ps window at every corner (worst 46.1 ps at SS) | own-checks-part-7, signoff-part-16, own-checks-top-8, signoff-top-15 |
| Stepping B | hold 10 ps, data transition 100 ps, at most 3% of cells changed, hold buffers under 8% of cell area | partition on make-part-5, the repaired RTL (stepb-part-17, signoff-b-part-18): 26 groups pass, among them slack (setup +2.5 ps at SS, hold +3.3 ps at FF), equiv, frozen, goals (572 cells changed, 1.14% of the base) and DRC, hold buffers 3.66%; open: 4 data pins over 100 ps on one net (worst 102.4 ps), 16 routing rule hits with 2 shorts between signal nets. The Stepping B top has not run on the current base. Partition on make-part-2, the RTL before the repairs (stage of c397189): 24 groups pass, among them slack (setup +4.1 ps at SS, hold +2.4 ps at FF), equiv, frozen and parasitics; 1,237 cells changed of the 1,504 (3%) that the ECO may change, hold buffers 3.52%; open: 12 data pins over 100 ps (worst 109.5 ps) and the route's 34 violations (30 rule hits, 6 LVS shorts, 2 DRC markers). Top (on make-signoff-3): the base leaves 1,558 data pins over 100 ps on its extraction; the repair changes 1,458 cells against the 1,410 (3%) that the ECO may change and stops there, with 88 pins over 100 ps left on its estimates and hold buffers at 4.83%; route and sign-off not run ([doc/eco_record.rst](doc/eco_record.rst)) | stepb-part-17, signoff-b-part-18, stepb-part-11, signoff-b-part-11, stepb-top-3 |

## Closed and open

Closed: the specification and interface document, the review tables (the plan's, the clock
port's move, and the faults found at the ports after the RTL freeze with the review of their
repairs), the full RTL of both levels (frozen at commit 1a9c283; changed since for reasons from
layout reports and for the repairs at the ports, each with its test), the reference model and
the self-checking top-level testbench (twelve runs, all passing, including the sustained-rate
run, with checks of every repair that fail on the RTL before it) with mutants above the bar at
both levels, the reset crossing check (in CI), constraints for both modes at both levels, scan
stitched by location at both levels, the floorplan check, and the partition of the current RTL:
built by `make` from a clean clone in 90 minutes (make-part-5) and signed off (signoff-part-16,
SIGNOFF PASS), with every own check that applies to it passing. At the top of the current RTL
(make-signoff-6) every sign-off group that reads the layout passes, as do flat timing, scan
shift, the four-state reset, clock slew and the IR sum.

Open, each with its figure in [signoff/pending](signoff/pending):
- the top has had no whole passing sign-off run: make-signoff-6 was signed off with `--only`
  on the groups that read its layout (signoff-top-15), and its DRC, function, equivalence and SDC
  groups ran only on make-signoff-5b, the layout before its last hold ECO round, whose netlist
  differs by three buffers (signoff-top-14); the record's excepted endpoint count (404 against
  396) is not yet written; make-signoff-6's round 2 ran by hand on the database of round 1, not
  from `make`;
- the top's clock against the plan: clk skew 126.5 ps and insertion 586.9 ps at SS on
  make-signoff-6 against 60 and about 500, set by the partition pins' lead;
- the top's hand-off has been run only on a stand-in (views-4), not on a routed top, and bump
  currents and the coverage report were not run on make-signoff-6;
- the partition is 1.8 times and the top 1.2 times the specification's estimated cell count
  (the plan derives the size from the flip-flops);
- Stepping B: see the table above and [doc/eco_record.rst](doc/eco_record.rst); the partition
  still has 2 shorts, 16 rule hits and 4 data pins over 100 ps, and the top's figures come from a
  base of the RTL before the repairs, where the base left more data pins over 100 ps than the
  ECO's 3% of cells can repair;
- the ECO that adds cells at the top has not run to a routed result ([runs/top-eco.rst](runs/top-eco.rst));
- `make signoff` has not built both levels in one call from a clean checkout, and it does not yet
  run the Stepping B stages.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, synthesizes and places
the partition (failing on an unconstrained endpoint, an SDC name that matches nothing, an illegal
macro or an unconnected supply), synthesizes the top, holds the placed partition to its floorplan
and scan targets (`scripts/check_floorplan.tcl`), measures line and branch coverage of both
levels (`scripts/coverage.py`, failing under 90%), runs each own check on a bad input (coverage,
scan shift, four-state reset, hold-buffer share, timing-view bounds, reset crossing), runs the
reset crossing check on the top's RTL (`scripts/reset_crossing.py`: no asynchronously asserted
reset reaches next-state logic past one register stage), and runs `signoff run --early` on the
placed partition and the top's netlist. `make help` lists the flow's stages; each stage keeps its database under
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
