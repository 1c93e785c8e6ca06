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

The routed top of make-signoff-7 (commit df6d5f3; make's rebuild of make-signoff-6, byte for byte
the same; picture by flow/image.tcl): the eight partitions in an L around the empty notch, M6
(blue) along the channels and over the partitions, M7 (pink) across them. Earlier pictures of
make-signoff-1 to -5 and top-route-4 are in runs/ (uster_top_signoff*.png, uster_top_route4.png).
The routed partition of record (make-part-5, SRAM row along the north edge from the west corner,
pins on the south edge) is in [runs/uster_part_final.png](runs/uster_part_final.png).

**Status: the base of both levels passes sign-off, and so does the Stepping B partition. The
Stepping B top is routed on the current base but leaves 70 data pins over its 100 ps limit and
one spacing hit, and the top misses the plan's clock targets, so the design is not released.**

| level | layout, commit | sign-off | result |
|---|---|---|---|
| partition | make-part-5, e60e4fe | signoff-part-17 | SIGNOFF PASS, 29 groups |
| top | make-signoff-7, df6d5f3 | signoff-top-16 | SIGNOFF PASS, 29 groups, DRC included |
| partition, Stepping B | stepb-part-19, c0732a6 | signoff-b-part-19 | SIGNOFF PASS, 29 groups |
| top, Stepping B | stepb-top-5 on make-signoff-6, 04b8bb6 | signoff-b-top-3 (layout, frozen and goals groups) | open: 70 data pins over 100 ps, 1 M6 spacing hit; slack, frozen, LVS, IR and the cell budget pass |

The partition was built by `make THREADS=8 final-part` in a clean clone in 90 minutes. The top
was built by make over it: make-signoff-5's stages from synthesis to the threshold-voltage ECO,
and the hold ECO stage's two rounds and the final stage by `make THREADS=8 final-top` at df6d5f3
(make-signoff-7, 59 min), whose database is byte for byte that of make-signoff-6. The steps of
`make signoff` were run one by one on that build (own-checks-top-9). They pass, hand-off views of
both base levels included, except the top's clock targets. One `make signoff` from a clean
checkout of ee92e14, which did not yet build Stepping B, rebuilt both base levels to SIGNOFF PASS
with the same clock figures (make-signoff-8). The records are in
[runs/top-route.rst](runs/top-route.rst), "make-signoff-7 and signoff-top-16", and
[runs/stepping-b.rst](runs/stepping-b.rst).

Faults found at the ports after the RTL freeze changed the RTL of both levels (Design review,
rows L1 to L10): a lossless arrival over its limit now sets XOFF and is judged against the bound
``C + L + H``, an empty queue clears XOFF only once its counter is within the limit, the shaper
caps its credit after the issue's charge, a PFC request's xoff lies within its enable, and the
register bridge takes each reset view through a synchronizer stage and starts no transfer
during a register reset. The hand-off's Liberty views are the bounded ones at both levels.
Both layouts above are of that RTL.

Every miss is listed in [signoff/pending](signoff/pending).

## Targets and results

Figures come from the runs named; the run table ([runs/runs.rst](runs/runs.rst)) gives the
commit of each. The partition's come from sign-off's run on make-part-5 (commit e60e4fe), which
reads the SRAM's typical-only view, so paths through the SRAM are estimates. The top's come from
sign-off's whole run on make-signoff-7 (signoff-top-16, commit df6d5f3) and the own checks on it
(own-checks-top-9); make-signoff-6 is the same database. Stepping B's come from signoff-b-part-19
(commit 471a425) and signoff-b-top-3 (stage of commit 04b8bb6).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | partition +1.3 ps; top +10.0 ps; flat over both netlists +1.3 ps | signoff-part-17, signoff-top-16, own-checks-top-9 |
| hold at FF | 5 ps uncertainty (15 ps margin kept for Stepping B) | partition +11.7 ps (9 endpoints under 15 ps); top +8.6 ps in both modes (56 endpoints under 15 ps); flat +8.6 ps | signoff-part-17, signoff-top-16, make-signoff-6, own-checks-top-9 |
| register clock | 100 MHz, asynchronous | constrained; bridge crossing bounded by set_max_delay | signoff-top-16 |
| port budgets | arrivals 500 ps, dequeues 590, PFC in 420, PFC out 530, register port 4.0 ns | in the SDC; sign-off's sdc and constrained groups pass | signoff-top-16 |
| max transition | 150 ps data (flow repairs to 100), 80 ps clock | electrical passes at every corner and mode at both levels (top's worst data pin 119.9 ps at SS); every clock tree pin at or under 70.0 ps (partition) and 71.2 ps (top) at SS | signoff-part-17, signoff-top-16, own-checks-top-9 |
| Vt mix | SLVT at most 25% of cells | partition 2.2% of 50,084 cells; top 7.7% of 45,834 | own-checks-top-9 |
| partition outline | 1.6:1 at 52% starting utilization | core 160.272 x 100.170 um (1.600), fixed at its RTL-freeze size; die 16,337 um2 against the goal of 16,400 | signoff-part-17 |
| routing layers | partition M1-M5, top M7, M8-M9 power | partition on M2-M5, top on M2-M7, no router violation; routing, LVS and DRC pass at both levels | signoff-part-17, signoff-top-16 |
| channels | at most 12 um | 11.88 um between columns, 11.07 um between rows | own-checks-top-9 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.21% VDD, 0.20% VSS; top 1.68% VDD, 1.70% VSS; sum 1.895% and 1.904% | signoff-part-17, signoff-top-16, own-checks-top-9 |
| sustained rate | 850 M descriptors/s each way | 850.3 arrivals, 850.3 dequeues per partition | signoff-top-16 |
| size | about 23,000 cells per partition, 14,000 at the top (the specification's estimate); the plan derives 40,500 and 17,100 from the flip-flops each unit needs | 42,569 synthesized per partition and 17,318 at the top; 50,084 placed in the partition, 45,834 at the top | signoff-part-17, signoff-top-16 |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20; top 29 of 30 and 19 of 20 | signoff-part-17, signoff-top-16 |
| coverage | 90% of lines and branches at each level | sign-off's coverage group passes at both levels; own report: partition 100% and 100%, top 100% of lines and 98.0% of branches | signoff-top-16, own-checks-top-9 |
| clock skew, insertion | 60 ps within a level; insertion about 260 ps in the partition and about 500 ps at the top (plan) | partition 36.9 ps, insertion 270.4 ps at most at SS; top clk 126.5 ps at SS and 86.7 ps at FF, insertion 586.9 ps at SS (mgmt_clk 13.9 ps, 157.4 ps); port registers within sign-off's 58.8 ps window (partition 22.0 ps, top 46.1 ps at SS) | own-checks-top-9, make-signoff-8, signoff-part-17, signoff-top-16 |
| Stepping B | hold 10 ps, data transition 100 ps, at most 3% of cells changed, hold buffers under 8% of cell area | partition (stepb-part-19 on make-part-5): SIGNOFF PASS, setup +0.06 ps at SS, hold +3.6 ps at FF, worst data pin 99.99 ps, 546 cells changed (1.09%), hold buffers 3.66%; top (stepb-top-5 on make-signoff-6): setup +5.1 ps at SS, hold +0.52 ps at FF, 1,310 cells changed (2.86%), hold buffers 4.20%, no router violation but one M6 spacing hit at a channel stack's VSS pad, 70 data pins over 100 ps on 48 nets (worst 191.2 ps) ([doc/eco_record.rst](doc/eco_record.rst)) | signoff-b-part-19, signoff-b-top-3 |

## Closed and open

Closed: the specification and interface document, the review tables, the full RTL of both levels
(frozen at commit 1a9c283; changed since for reasons from layout reports and for the repairs at
the ports, each with its test), the reference model and the self-checking top-level testbench
with mutants above the bar at both levels, the reset crossing check, constraints for both modes
at both levels, scan stitched by location at both levels, and the base layout of both levels:
the partition (make-part-5) and the top (make-signoff-7) each built by make and signed off in a
whole run (SIGNOFF PASS), with every own check passing but the top's clock targets, and the
hand-off views of both base levels written from them. The Stepping B partition is signed off
(signoff-b-part-19), and its hand-off views are written (handoff-b-part-1).

Open, each with its figure in [signoff/pending](signoff/pending):
- the Stepping B top (stepb-top-5): 70 data pins over 100 ps at SS on 48 nets, 17 of them the
  repair's own buffers whose routed wire came out longer than their estimates, and one M6
  spacing hit; its equivalence, structure, mutants and DRC groups have not reported
  (signoff-b-top-4), and its hand-off views have not been written
  ([doc/eco_record.rst](doc/eco_record.rst));
- the top's clock against the plan: clk skew 126.5 ps at SS and 86.7 ps at FF against 60 ps,
  insertion 586.9 ps at SS against the targets check's 350 ps (the plan derives about 500 ps),
  set by the partition pins' lead; `make signoff` fails on it (check-targets-top);
- the partition is 1.8 times and the top 1.2 times the specification's estimated cell count
  (the plan derives the size from the flip-flops);
- `make signoff` with its Stepping B stages has not run whole. From a clean checkout without
  them (make-signoff-8) it rebuilt both base levels to SIGNOFF PASS. The partition's Stepping B
  stage from make on a clean base finishes with stepb-part-19's figures (stepb-part-20), and its
  sign-off (signoff-b-part-20) had passed 24 groups when recorded, its end unrecorded; the top's
  stage has not run from make on a clean base;
- the ECO that adds cells at the top has not run to a routed result
  ([runs/top-eco.rst](runs/top-eco.rst)); the layout of record does not need it.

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

`make signoff` builds both levels to GDS and through Stepping B, runs `signoff` on each level and
stepping in full, and then the project's own checks: the hold buffers' share of each Stepping B
level's cell area (`scripts/hold_share.py`, failing over 8%), the scan shift simulation through
every chain (`scripts/scan_shift.py`), the four-state reset check in Icarus (`scripts/xcheck/`),
the clock slew at every clock pin at each corner and mode (`scripts/check_clock_slew.tcl`), the
targets `signoff` does not measure, flat timing across the hierarchy, the IR drops of both levels
added, coverage, and the hand-off views of both steppings. The partition's sign-off and Stepping B
run beside the top's layout stages, and the rest one after another. A step that reads a Stepping B
stage that was not built is counted as failed without running. Sign-off exits 0 when every miss
is on the pending list (SIGNOFF OPEN), so its steps count as passed only on SIGNOFF PASS. The
last line counts the steps that passed and failed, and any failure fails the target.
`make eco-top` runs the top's ECO trial on its routed database (`ECO_REPAIRS` names the repairs, `ECO_RESUME=1` starts again from
its repaired database); it is not in the chain to the final stage, and the layout of record
does not need it. Its runs (runs/top-eco.rst) read top-route-4's database with the script of
commit fd20764. `make stepping-b-part` and
`make stepping-b-top` run the Stepping B ECO on each level's routed base database
(flow/stepping_b.tcl, [runs/stepping-b.rst](runs/stepping-b.rst)), `make signoff-b-part` and
`make signoff-b-top` sign it off with signoff/uster_part_b.toml and uster_top_b.toml, and
`make hold-share-part` and `make hold-share-top` measure the hold buffers' share.
`make clock-arrivals-top` lists every top register's clock arrival at SS with the buffer that
drives it (`scripts/clock_arrivals.tcl`; `CHECK_ODB` and `CHECK_SPEF=estimate` read an earlier
stage).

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
