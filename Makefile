THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -c
GUI := QT_QPA_PLATFORM=offscreen $(OPENROAD)

# RTL of each level, as its design description lists it
rtl_of = $(shell python3 -c "import glob, json; print(' '.join(f for p in json.load(open('$(1)'))['files'] for f in sorted(glob.glob(p))))")
PART_RTL := $(call rtl_of,designs/uster_part.json)
TOP_RTL := $(call rtl_of,design.json)
RELEASE_FIFO_DEPTH ?=

PART := build/uster_part
TOP := build/uster_top
COMMON := flow/platform.tcl flow/common.tcl
PART_SETTINGS := flow/uster_part.tcl constraints/uster_part.*.sdc
TOP_SETTINGS := flow/uster_top.tcl constraints/uster_top.*.sdc

.PHONY: pictures picture-part-final picture-top-final ci ci-selftests ci-coverage ci-top-function ci-part-function ci-part-flow ci-top-synth ci-early help all part top synth-part floorplan-part place-part synth-top floorplan-top place-top \
	check-part check-top early-part early-top release-depths clean-part clean-top FORCE \
	cts-part route-part vt-eco-part final-part cts-top route-top vt-eco-top hold-eco-top eco-top final-top bumps bumps-current signoff signoff-part signoff-top

help:
	@echo "Physical flow, one folder and database a stage under build/LEVEL:"
	@echo "  make synth-part       synthesized netlist of uster_part"
	@echo "  make floorplan-part   outline, SRAMs, pins, taps, grid and scan flops"
	@echo "  make place-part       placement, scan chains, repair, reports and picture"
	@echo "  make synth-top        synthesized netlist of uster_top, partitions as black boxes"
	@echo "  make floorplan-top    L-shaped outline, partition sites, notch, pins, taps and grid"
	@echo "  make place-top        placement of the top, reports and picture"
	@echo "  make check-part       floorplan and scan check of the placed partition (check-top alike)"
	@echo "  make early-part       sign-off's early run on the placed partition (early-top alike)"
	@echo "  make release-depths   top cell counts for RELEASE_FIFO_DEPTH = 2, 4 and 8"
	@echo "  make cts-part, route-part, final-part (and -top)  clock tree, routing, fill, GDS and views"
	@echo "  make vt-eco-part      threshold-voltage ECO on the routed database, ahead of the final stage"
	@echo "                        (vt-eco-top alike)"
	@echo "  make hold-eco-top     hold buffers on the top's swapped database, changed nets routed again"
	@echo "  make eco-top          trial: the top's ECO on its routed database (its route does not yet converge)"
	@echo "  make signoff          both levels to GDS and through Stepping B, signoff on each level and"
	@echo "                        stepping, and the own checks below"
	@echo "  make coverage, scan-shift-part, xcheck-part, check-clock-slew-part, check-targets-part,"
	@echo "       flat-timing, check-ir-sum (and -top where it applies); NAME-selftest for each"
	@echo "  make handoff          GDS, LEF, Liberty, netlist, SPEF, SDC and database of both levels and"
	@echo "                        steppings under build/handoff (HANDOFF_STEPPINGS, HANDOFF_LEVELS narrow it)"
	@echo "  make ci               what CI runs: bench, mutants and coverage at both levels, the"
	@echo "                        partition placed and checked, selftests and sign-off's early runs"
	@echo "A stage runs again only when the content of its inputs or settings changes."
	@echo "THREADS=$(THREADS); RELEASE_FIFO_DEPTH=<n> overrides the RTL default at the top."

all: part top
part: place-part check-part
top: place-top check-top

# A stage's inputs.hash holds a hash of its scripts, settings and upstream results. It is
# rewritten only when that hash changes, so the stage runs only then.
define hash_inputs
	@mkdir -p $(@D) $(dir $(@D))logs
	@{ sha256sum $(sort $(1)); echo "$(2)"; } > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

define run
	@echo "$(2): $(3)"
	@LEVEL=$(2) OUT=$(patsubst %/,%,$(dir $(@D))) PART=$(PART) RTL_FILES="$(4)" RELEASE_FIFO_DEPTH="$(RELEASE_FIFO_DEPTH)" \
	  $(1) > $(dir $(@D))logs/$(3).log 2>&1 || { tail -40 $(dir $(@D))logs/$(3).log; exit 1; }
endef

# partition
synth-part: $(PART)/synth/synth.v
floorplan-part: $(PART)/floorplan/floorplan.odb
place-part: $(PART)/place/place.odb

$(PART)/synth/inputs.hash: FORCE
	$(call hash_inputs,flow/synth.tcl flow/platform.tcl flow/uster_part.tcl $(PART_RTL))
$(PART)/synth/synth.v: $(PART)/synth/inputs.hash
	$(call run,$(YOSYS) flow/synth.tcl,uster_part,synth,$(PART_RTL))

$(PART)/floorplan/inputs.hash: $(PART)/synth/synth.v FORCE
	$(call hash_inputs,$< $(PART)/synth/noscan.txt flow/floorplan_part.tcl flow/pdn_part.tcl flow/scan.tcl $(COMMON) $(PART_SETTINGS))
$(PART)/floorplan/floorplan.odb: $(PART)/floorplan/inputs.hash
	$(call run,$(OPENROAD) flow/floorplan_part.tcl,uster_part,floorplan)

$(PART)/place/inputs.hash: $(PART)/floorplan/floorplan.odb FORCE
	$(call hash_inputs,$< flow/place.tcl flow/scan.tcl flow/reports.tcl flow/image.tcl $(COMMON) $(PART_SETTINGS))
$(PART)/place/place.odb: $(PART)/place/inputs.hash
	$(call run,$(OPENROAD) flow/place.tcl,uster_part,place)
	$(call run,STAGE=place $(GUI) flow/image.tcl,uster_part,place_image)

# partition: clock tree, routing and layout
cts-part: $(PART)/cts/cts.odb
route-part: $(PART)/route/route.odb
vt-eco-part: $(PART)/vt_eco/vt_eco.odb
final-part: $(PART)/final/final.gds

$(PART)/cts/inputs.hash: $(PART)/place/place.odb FORCE
	$(call hash_inputs,$< flow/cts.tcl flow/cts_repair.tcl flow/clock.tcl flow/reports.tcl $(COMMON) $(PART_SETTINGS))
$(PART)/cts/cts.odb: $(PART)/cts/inputs.hash
	$(call run,$(OPENROAD) flow/cts.tcl,uster_part,cts)
	$(call run,$(OPENROAD) flow/cts_repair.tcl,uster_part,cts_repair)

$(PART)/route/inputs.hash: $(PART)/cts/cts.odb FORCE
	$(call hash_inputs,$< flow/global_route.tcl flow/clock.tcl flow/reports.tcl $(COMMON) $(PART_SETTINGS))
$(PART)/route/global.odb: $(PART)/route/inputs.hash
	$(call run,$(OPENROAD) flow/global_route.tcl,uster_part,global_route)
$(PART)/route/detailed.hash: $(PART)/route/global.odb FORCE
	$(call hash_inputs,$< flow/detailed_route.tcl $(COMMON) $(PART_SETTINGS))
$(PART)/route/route.odb: $(PART)/route/detailed.hash
	$(call run,$(OPENROAD) flow/detailed_route.tcl,uster_part,detailed_route)

# threshold-voltage ECO on the routed database (flow/vt_eco.tcl), as at the top
$(PART)/vt_eco/inputs.hash: $(PART)/route/route.odb FORCE
	$(call hash_inputs,$< flow/vt_eco.tcl flow/vt_apply.tcl flow/port_registers.tcl flow/clock.tcl flow/reports.tcl $(COMMON) $(PART_SETTINGS))
$(PART)/vt_eco/vt_eco.odb: $(PART)/vt_eco/inputs.hash
	$(call run,$(OPENROAD) flow/vt_eco.tcl,uster_part,vt_eco)
	$(call run,$(OPENROAD) flow/vt_apply.tcl,uster_part,vt_apply)

$(PART)/final/inputs.hash: $(PART)/vt_eco/vt_eco.odb FORCE
	$(call hash_inputs,$< flow/final.tcl flow/final_views.tcl flow/view_bounds.tcl scripts/view_bounds.py flow/clock.tcl flow/reports.tcl $(COMMON) $(PART_SETTINGS))
$(PART)/final/final.gds: $(PART)/final/inputs.hash
	$(call run,$(OPENROAD) flow/final.tcl,uster_part,final)
	@echo "uster_part: final_views"
	@pids=""; for corner in slow typical fast; do \
	  LEVEL=uster_part OUT=$(PART) PART=$(PART) CORNER=$$corner $(OPENROAD) flow/final_views.tcl \
	    > $(PART)/logs/final_view_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -20 $(PART)/logs/final_view_*.log; exit 1; fi
	$(call run,STAGE=final $(GUI) flow/image.tcl,uster_part,final_image)

# top
synth-top: $(TOP)/synth/synth.v
floorplan-top: $(TOP)/floorplan/floorplan.odb
place-top: $(TOP)/place/place.odb

$(TOP)/synth/inputs.hash: FORCE
	$(call hash_inputs,flow/synth.tcl flow/platform.tcl flow/uster_top.tcl $(TOP_RTL),depth=$(RELEASE_FIFO_DEPTH))
$(TOP)/synth/synth.v: $(TOP)/synth/inputs.hash
	$(call run,$(YOSYS) flow/synth.tcl,uster_top,synth,$(TOP_RTL))

$(TOP)/floorplan/inputs.hash: $(TOP)/synth/synth.v $(PART)/final/final.gds FORCE
	$(call hash_inputs,$< $(TOP)/synth/noscan.txt $(PART)/final/uster_part.lef $(PART)/final/uster_part_*.lib flow/floorplan_top.tcl flow/pdn_top.tcl flow/scan.tcl $(COMMON) $(TOP_SETTINGS))
$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan/inputs.hash
	$(call run,$(OPENROAD) flow/floorplan_top.tcl,uster_top,floorplan)

$(TOP)/place/inputs.hash: $(TOP)/floorplan/floorplan.odb FORCE
	$(call hash_inputs,$< $(PART)/final/uster_part_*.lib flow/place.tcl flow/scan.tcl flow/reports.tcl flow/image.tcl $(COMMON) $(TOP_SETTINGS))
$(TOP)/place/place.odb: $(TOP)/place/inputs.hash
	$(call run,$(OPENROAD) flow/place.tcl,uster_top,place)
	$(call run,STAGE=place $(GUI) flow/image.tcl,uster_top,place_image)

# top: clock tree, routing and layout, over the routed partition's views and GDS
cts-top: $(TOP)/cts/cts.odb
route-top: $(TOP)/route/route.odb
vt-eco-top: $(TOP)/vt_eco/vt_eco.odb
hold-eco-top: $(TOP)/hold_eco/hold_eco.odb
eco-top: $(TOP)/eco/eco.odb
final-top: $(TOP)/final/final.gds

$(TOP)/cts/inputs.hash: $(TOP)/place/place.odb FORCE
	$(call hash_inputs,$< flow/cts.tcl flow/cts_repair.tcl flow/clock.tcl flow/block_clock.tcl flow/tree_trunk.tcl flow/scan.tcl flow/scan_reorder.tcl flow/reports.tcl $(COMMON) $(TOP_SETTINGS))
$(TOP)/cts/cts.odb: $(TOP)/cts/inputs.hash
	$(call run,$(OPENROAD) flow/cts.tcl,uster_top,cts)
	$(call run,$(OPENROAD) flow/cts_repair.tcl,uster_top,cts_repair)

$(TOP)/route/inputs.hash: $(TOP)/cts/cts.odb FORCE
	$(call hash_inputs,$< flow/global_route_top.tcl flow/global_route.tcl flow/clock.tcl flow/reports.tcl $(COMMON) $(TOP_SETTINGS))
$(TOP)/route/global.odb: $(TOP)/route/inputs.hash
	$(call run,$(OPENROAD) flow/global_route_top.tcl,uster_top,global_route)
$(TOP)/route/detailed.hash: $(TOP)/route/global.odb FORCE
	$(call hash_inputs,$< flow/detailed_route.tcl flow/pad_tracks.tcl $(COMMON) $(TOP_SETTINGS))
$(TOP)/route/route.odb: $(TOP)/route/detailed.hash
	$(call run,$(OPENROAD) flow/detailed_route.tcl,uster_top,detailed_route)

# threshold-voltage ECO on the routed database: cells swapped for their twins of another flavour,
# which share their layout, so that the routing stands (flow/vt_eco.tcl)
$(TOP)/vt_eco/inputs.hash: $(TOP)/route/route.odb FORCE
	$(call hash_inputs,$< flow/vt_eco.tcl flow/vt_apply.tcl flow/port_registers.tcl flow/clock.tcl flow/reports.tcl $(COMMON) $(TOP_SETTINGS))
$(TOP)/vt_eco/vt_eco.odb: $(TOP)/vt_eco/inputs.hash
	$(call run,$(OPENROAD) flow/vt_eco.tcl,uster_top,vt_eco)
	$(call run,$(OPENROAD) flow/vt_apply.tcl,uster_top,vt_apply)

# hold buffers for the endpoints that the swaps left under the hold target, port registers far
# after the mean clock arrival clocked one leaf buffer earlier, and the changed nets routed again,
# in two rounds (flow/hold_eco.tcl)
$(TOP)/hold_eco/inputs.hash: $(TOP)/vt_eco/vt_eco.odb FORCE
	$(call hash_inputs,$< flow/hold_eco.tcl flow/port_registers.tcl flow/pad_tracks.tcl flow/clock.tcl flow/reports.tcl $(COMMON) $(TOP_SETTINGS))
$(TOP)/hold_eco/hold_eco.odb: $(TOP)/hold_eco/inputs.hash
	$(call run,HOLD_ECO_PHASE=extract HOLD_ECO_ROUND=1 $(OPENROAD) flow/hold_eco.tcl,uster_top,hold_eco_extract_1)
	$(call run,HOLD_ECO_PHASE=repair HOLD_ECO_ROUND=1 $(OPENROAD) flow/hold_eco.tcl,uster_top,hold_eco_repair_1)
	$(call run,HOLD_ECO_PHASE=extract HOLD_ECO_ROUND=2 $(OPENROAD) flow/hold_eco.tcl,uster_top,hold_eco_extract_2)
	$(call run,HOLD_ECO_PHASE=repair HOLD_ECO_ROUND=2 $(OPENROAD) flow/hold_eco.tcl,uster_top,hold_eco_repair_2)

$(TOP)/final/inputs.hash: $(TOP)/hold_eco/hold_eco.odb FORCE
	$(call hash_inputs,$< $(PART)/final/final.gds flow/final.tcl flow/clock.tcl flow/reports.tcl $(COMMON) $(TOP_SETTINGS))
$(TOP)/final/final.gds: $(TOP)/final/inputs.hash
	$(call run,$(OPENROAD) flow/final.tcl,uster_top,final)
	$(call run,STAGE=final $(GUI) flow/image.tcl,uster_top,final_image)

# ECO on the routed database, a trial outside the chain to the final stage: clock and data slew,
# setup and hold repaired on extracted parasitics, and the changed nets routed again. Its route
# does not yet converge (runs/top-eco.rst). ECO_REPAIRS names the repairs, ECO_HOLD_MARGIN_PS the
# hold margin (the level's own by default), ECO_RESUME=1 starts again from its repaired database.
$(TOP)/eco/inputs.hash: $(TOP)/route/route.odb FORCE
	$(call hash_inputs,$< flow/eco.tcl flow/clock.tcl flow/reports.tcl $(COMMON) $(TOP_SETTINGS),$(ECO_REPAIRS) $(ECO_HOLD_MARGIN_PS))
$(TOP)/eco/eco.odb: $(TOP)/eco/inputs.hash
	$(call run,ECO_REPAIRS="$(ECO_REPAIRS)" ECO_HOLD_MARGIN_PS="$(ECO_HOLD_MARGIN_PS)" $(OPENROAD) flow/eco.tcl,uster_top,eco)

# checks
check-part: $(PART)/place/place.odb
	LEVEL=uster_part OUT=$(PART) $(OPENROAD) scripts/check_floorplan.tcl
check-top: $(TOP)/place/place.odb
	LEVEL=uster_top OUT=$(TOP) $(OPENROAD) scripts/check_floorplan.tcl

early-part: $(PART)/place/place.odb
	signoff run signoff/uster_part.toml --early $<
early-top: $(TOP)/synth/synth.v
	signoff run signoff/uster_top.toml --early $<

release-depths:
	@for depth in 2 4 8; do \
	  $(MAKE) --no-print-directory synth-top TOP=build/uster_top/release_depth_$$depth RELEASE_FIFO_DEPTH=$$depth || exit 1; \
	done

# small pictures of the placed levels for runs/ and the README
pictures: $(PART)/place/place.odb $(TOP)/place/place.odb
	LEVEL=uster_part OUT=$(PART) STAGE=place PICTURE=runs/uster_part_place.png PICTURE_PIXELS=700 $(GUI) flow/image.tcl
	LEVEL=uster_top OUT=$(TOP) STAGE=place PICTURE=runs/uster_top_place.png PICTURE_PIXELS=700 $(GUI) flow/image.tcl
picture-part-final: $(PART)/final/final.gds
	LEVEL=uster_part OUT=$(PART) STAGE=final PICTURE=runs/uster_part_final.png PICTURE_PIXELS=700 $(GUI) flow/image.tcl
picture-top-final: $(TOP)/final/final.gds
	LEVEL=uster_top OUT=$(TOP) STAGE=final PICTURE=runs/uster_top_final.png PICTURE_PIXELS=700 $(GUI) flow/image.tcl

# continuous integration: the function checks of both levels beside the partition's flow,
# then the early sign-off runs; the last line counts the steps
CI := build/ci
CI_STEPS := ci-top-function ci-part-function ci-part-flow ci-top-synth ci-coverage ci-selftests ci-early

# The steps' own output is indented behind a bar, so that only the step lines and the count
# stand at the start of a line (a runner's parser reads lines such as 'PASS' or 'ok' there).
ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@{ $(MAKE) --no-print-directory --output-sync=target -j6 -k ci-top-function ci-part-function ci-part-flow ci-top-synth ci-coverage ci-selftests; \
	$(MAKE) --no-print-directory -k ci-early; } 2>&1 | sed -u 's/^/    | /'; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI)/$$step.passed ]; then echo "ci step $$step: passed"; else echo "ci step $$step: failed"; fi; \
	done; \
	passed=$$(ls $(CI)/*.passed 2>/dev/null | wc -l); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-top-function:
	signoff run signoff/uster_top.toml --only lock,design,bench,mutants -j 5 --out $(CI)/uster_top.function
	@mkdir -p $(CI) && touch $(CI)/$@.passed
ci-part-function:
	signoff run signoff/uster_part.toml --only lock,design,bench,mutants -j 5 --out $(CI)/uster_part.function
	@mkdir -p $(CI) && touch $(CI)/$@.passed
ci-part-flow: place-part
	LEVEL=uster_part OUT=$(PART) $(OPENROAD) scripts/check_floorplan.tcl
	@mkdir -p $(CI) && touch $(CI)/$@.passed
ci-top-synth: synth-top
	@mkdir -p $(CI) && touch $(CI)/$@.passed
# each of the project's own checks seen to fail on a bad input
ci-selftests: $(PART)/synth/synth.v
	$(MAKE) --no-print-directory scan-shift-selftest xcheck-selftest hold-share-selftest view-bounds-selftest reset-crossing-selftest reset-crossing
	@mkdir -p $(CI) && touch $(CI)/$@.passed
ci-early:
	signoff run signoff/uster_part.toml --early $(PART)/place/place.odb --out $(CI)/uster_part.early
	signoff run signoff/uster_top.toml --early $(TOP)/synth/synth.v --out $(CI)/uster_top.early
	@mkdir -p $(CI) && touch $(CI)/$@.passed

# Bump sources of the top's IR analysis, from the M9 straps of its floorplan. The file is
# committed, and sign-off fails when the floorplan no longer gives the same one.
bumps: $(TOP)/floorplan/floorplan.odb
	LEVEL=uster_top OUT=$(TOP) $(OPENROAD) scripts/bump_sources.tcl
bumps-current: $(TOP)/floorplan/floorplan.odb
	@mkdir -p build/checks
	LEVEL=uster_top OUT=$(TOP) BUMP_OUT=build/checks/uster_top.bumps.toml $(OPENROAD) scripts/bump_sources.tcl
	diff signoff/uster_top.bumps.toml build/checks/uster_top.bumps.toml

# Sign-off: both levels built to GDS and through Stepping B, the sign-off command on each level
# and stepping in full, and the project's own checks. Every step runs, and the last line counts
# those that failed or did not run.
SIGNOFF := build/signoff
SIGNOFF_RUN := build/signoff_steps
SIGNOFF_STEPS := signoff-top signoff-b-part signoff-b-top hold-share-part hold-share-top scan-shift-part scan-shift-top \
	xcheck-part xcheck-top check-clock-slew-part check-clock-slew-top check-targets-part check-targets-top \
	check-ir-sum flat-timing bumps-current coverage handoff
SIGNOFF_FIRST := signoff-part stepping-b-part stepping-b-top

# signoff_step STEP: the step run with its output kept for later
define signoff_step
if $(MAKE) --no-print-directory $(1) > $(SIGNOFF_RUN)/$(1).log 2>&1; then touch $(SIGNOFF_RUN)/$(1).passed; fi
endef

# The partition's sign-off and Stepping B run beside the top's layout, which needs only the
# partition's final views. The top's Stepping B and every later step run alone, since the top's
# route and its sign-off each take up to half the memory of a 48 GB machine. A Stepping B step
# runs only once the stage it reads is built.
signoff:
	@rm -rf $(SIGNOFF_RUN) && mkdir -p $(SIGNOFF_RUN)
	@$(MAKE) --no-print-directory final-part
	@{ $(call signoff_step,signoff-part); $(call signoff_step,stepping-b-part); } & \
	$(MAKE) --no-print-directory final-top; status=$$?; wait; \
	for step in signoff-part stepping-b-part; do \
	  cat $(SIGNOFF_RUN)/$$step.log; test -f $(SIGNOFF_RUN)/$$step.passed || echo "signoff: $$step failed"; \
	done; \
	exit $$status
	@if [ ! -f $(SIGNOFF_RUN)/stepping-b-part.passed ]; then echo "signoff: stepping-b-top not run, stepping-b-part failed"; \
	elif $(MAKE) --no-print-directory stepping-b-top; then touch $(SIGNOFF_RUN)/stepping-b-top.passed; \
	else echo "signoff: stepping-b-top failed"; fi
	@for step in $(SIGNOFF_STEPS); do \
	  case $$step in signoff-b-part|hold-share-part) stage=stepping-b-part;; signoff-b-top|hold-share-top) stage=stepping-b-top;; *) stage=;; esac; \
	  if [ -n "$$stage" ] && [ ! -f $(SIGNOFF_RUN)/$$stage.passed ]; then echo "signoff: $$step not run, $$stage was not built"; continue; fi; \
	  if $(MAKE) --no-print-directory $$step; then touch $(SIGNOFF_RUN)/$$step.passed; \
	  else echo "signoff: $$step failed"; fi; \
	done; \
	passed=$$(ls $(SIGNOFF_RUN)/*.passed 2>/dev/null | wc -l); failed=$$(( $(words $(SIGNOFF_FIRST) $(SIGNOFF_STEPS)) - passed )); \
	echo "signoff: $$passed passed, $$failed failed"; test $$failed -eq 0

# sign-off exits 0 when every miss is on the pending list (SIGNOFF OPEN): the step passes only on
# SIGNOFF PASS
signoff-part: $(PART)/final/final.gds
	@mkdir -p $(SIGNOFF)
	signoff run signoff/uster_part.toml -j 6 --out $(SIGNOFF)/uster_part > $(SIGNOFF)/uster_part.out 2>&1; \
	  status=$$?; cat $(SIGNOFF)/uster_part.out; test $$status -eq 0 && grep -q '^SIGNOFF PASS' $(SIGNOFF)/uster_part.out
signoff-top: $(TOP)/final/final.gds
	@mkdir -p $(SIGNOFF)
	signoff run signoff/uster_top.toml -j 6 --out $(SIGNOFF)/uster_top > $(SIGNOFF)/uster_top.out 2>&1; \
	  status=$$?; cat $(SIGNOFF)/uster_top.out; test $$status -eq 0 && grep -q '^SIGNOFF PASS' $(SIGNOFF)/uster_top.out

# own checks, one fragment each
include $(sort $(wildcard mk/*.mk))

clean-part:
	rm -rf $(PART)
clean-top:
	rm -rf $(TOP)

FORCE:

.DELETE_ON_ERROR:
