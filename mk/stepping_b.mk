# Stepping B: the ECO on each level's base routed database (flow/stepping_b.tcl), in
# build/LEVEL/stepping_b. The base revision is frozen, so the stage reads it as built and never
# builds it: STEPB_BASE_PART and STEPB_BASE_TOP name the folders that hold it.
STEPB_BASE_PART ?= $(PART)
STEPB_BASE_TOP ?= $(TOP)
STEPB_PART := $(PART)/stepping_b
STEPB_TOP := $(TOP)/stepping_b
STEPB_SIGNOFF := $(SIGNOFF)/stepping_b
HOLD_SHARE_LIMIT ?= 8.0

.PHONY: stepping-b-part stepping-b-top signoff-b-part signoff-b-top hold-share-part hold-share-top hold-share-selftest

stepping-b-part: $(STEPB_PART)/uster_part_slow.lib
stepping-b-top: $(STEPB_TOP)/stepping_b.gds

# stepb_phase LEVEL, PHASE, BASE
define stepb_phase
	$(call run,STEPB_PHASE=$(2) STEPB_BASE=$(3) $(OPENROAD) flow/stepping_b.tcl,$(1),stepping_b_$(2))
endef

# The route and mend phases exit with 3 when a pin without access stopped the router; the phase is
# run again, with that pin's net routed again too, up to STEPB_ROUTE_TRIES times.
# stepb_route LEVEL, BASE, PHASE, file of the nets routed again for access
STEPB_ROUTE_TRIES ?= 6
# nets the router may move besides the changed ones: none (all), those with M1 or M2 over a changed
# cell (clear), those with M1 to M4 within STEPB_HALO um of one (near), or every net (none, the top)
STEPB_HOLD ?= near
STEPB_HOLD_TOP ?= none
STEPB_HALO ?= 1.0
define stepb_route
	@rm -f $(@D)/reports/$(4)
	@for try in $$(seq $(STEPB_ROUTE_TRIES)); do \
	  echo "$(1): stepping_b_$(3), try $$try"; \
	  LEVEL=$(1) OUT=$(patsubst %/,%,$(dir $(@D))) PART=$(PART) STEPB_PHASE=$(3) STEPB_BASE=$(2) STEPB_HOLD=$(STEPB_HOLD) STEPB_HALO=$(STEPB_HALO) \
	    $(OPENROAD) flow/stepping_b.tcl > $(dir $(@D))logs/stepping_b_$(3)_$$try.log 2>&1; status=$$?; \
	  test $$status -eq 3 || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -40 $(dir $(@D))logs/stepping_b_$(3)_$$try.log; exit 1; fi
endef

# partition
$(STEPB_PART)/inputs.hash: FORCE
	$(call hash_inputs,$(STEPB_BASE_PART)/vt_eco/vt_eco.odb flow/stepping_b.tcl flow/pad_tracks.tcl flow/clock.tcl flow/reports.tcl $(COMMON) $(PART_SETTINGS) constraints/uster_part_b.*.sdc)
$(STEPB_PART)/repaired.odb: $(STEPB_PART)/inputs.hash
	$(call stepb_phase,uster_part,extract,$(STEPB_BASE_PART))
	$(call stepb_phase,uster_part,repair,$(STEPB_BASE_PART))
$(STEPB_PART)/routed.odb: $(STEPB_PART)/repaired.odb
	$(call stepb_route,uster_part,$(STEPB_BASE_PART),route,access_nets)
$(STEPB_PART)/mended.odb: $(STEPB_PART)/routed.odb
	$(call stepb_phase,uster_part,slew,$(STEPB_BASE_PART))
	$(call stepb_phase,uster_part,restore,$(STEPB_BASE_PART))
	$(call stepb_route,uster_part,$(STEPB_BASE_PART),mend,mend_access_nets)
# the first round's markers, read in a session of their own, and the second round
$(STEPB_PART)/remended.odb: $(STEPB_PART)/mended.odb
	$(call stepb_phase,uster_part,markers,$(STEPB_BASE_PART))
	$(call stepb_route,uster_part,$(STEPB_BASE_PART),remend,remend_access_nets)
$(STEPB_PART)/stepping_b.gds: $(STEPB_PART)/remended.odb
	$(call stepb_phase,uster_part,swap,$(STEPB_BASE_PART))
	$(call stepb_phase,uster_part,finish,$(STEPB_BASE_PART))
$(STEPB_PART)/views.hash: $(STEPB_PART)/stepping_b.gds FORCE
	$(call hash_inputs,$< flow/stepping_b.tcl flow/view_bounds.tcl scripts/view_bounds.py)
$(STEPB_PART)/uster_part_slow.lib: $(STEPB_PART)/views.hash
	$(call run,CORNER=slow STEPB_PHASE=views $(OPENROAD) flow/stepping_b.tcl,uster_part,stepping_b_view_slow)
	$(call run,CORNER=typical STEPB_PHASE=views $(OPENROAD) flow/stepping_b.tcl,uster_part,stepping_b_view_typical)
	$(call run,CORNER=fast STEPB_PHASE=views $(OPENROAD) flow/stepping_b.tcl,uster_part,stepping_b_view_fast)

# top, over the partition's Stepping B views and GDS
$(STEPB_TOP)/inputs.hash: $(STEPB_PART)/uster_part_slow.lib FORCE
	$(call hash_inputs,$(STEPB_BASE_TOP)/hold_eco/hold_eco.odb $(STEPB_PART)/stepping_b.gds $(STEPB_PART)/uster_part_*.lib $(STEPB_PART)/uster_part.lef \
	  flow/stepping_b.tcl flow/pad_tracks.tcl flow/clock.tcl flow/reports.tcl $(COMMON) $(TOP_SETTINGS) constraints/uster_top_b.*.sdc)
$(STEPB_TOP)/repaired.odb: $(STEPB_TOP)/inputs.hash
	$(call stepb_phase,uster_top,extract,$(STEPB_BASE_TOP))
	$(call stepb_phase,uster_top,repair,$(STEPB_BASE_TOP))
$(STEPB_TOP)/routed.odb: STEPB_HOLD = $(STEPB_HOLD_TOP)
$(STEPB_TOP)/routed.odb: $(STEPB_TOP)/repaired.odb
	$(call stepb_route,uster_top,$(STEPB_BASE_TOP),route,access_nets)
$(STEPB_TOP)/stepping_b.gds: $(STEPB_TOP)/routed.odb
	$(call stepb_phase,uster_top,swap,$(STEPB_BASE_TOP))
	$(call stepb_phase,uster_top,finish,$(STEPB_BASE_TOP))

# Sign-off of Stepping B; SIGNOFF_B_ONLY narrows it to some groups while working. A whole run
# passes only on SIGNOFF PASS, since sign-off exits 0 on SIGNOFF OPEN too. The top's run reads
# the partition's report.
SIGNOFF_B_ONLY ?=
signoff_b_pass = $(if $(SIGNOFF_B_ONLY),,&& grep -q '^SIGNOFF PASS' $(1))
signoff-b-part: $(STEPB_PART)/uster_part_slow.lib
	@mkdir -p $(STEPB_SIGNOFF)
	signoff run signoff/uster_part_b.toml -j 4 $(if $(SIGNOFF_B_ONLY),--only $(SIGNOFF_B_ONLY)) --out $(STEPB_SIGNOFF)/uster_part \
	  > $(STEPB_SIGNOFF)/uster_part.out 2>&1; status=$$?; cat $(STEPB_SIGNOFF)/uster_part.out; \
	  test $$status -eq 0 $(call signoff_b_pass,$(STEPB_SIGNOFF)/uster_part.out)
signoff-b-top: $(STEPB_TOP)/stepping_b.gds
	@mkdir -p $(STEPB_SIGNOFF)
	signoff run signoff/uster_top_b.toml -j 4 $(if $(SIGNOFF_B_ONLY),--only $(SIGNOFF_B_ONLY)) --out $(STEPB_SIGNOFF)/uster_top \
	  > $(STEPB_SIGNOFF)/uster_top.out 2>&1; status=$$?; cat $(STEPB_SIGNOFF)/uster_top.out; \
	  test $$status -eq 0 $(call signoff_b_pass,$(STEPB_SIGNOFF)/uster_top.out)

# hold buffers' share of the standard-cell area, which sign-off does not measure
hold-share-part:
	python3 scripts/hold_share.py --netlist $(STEPB_PART)/stepping_b.v --limit $(HOLD_SHARE_LIMIT)
hold-share-top:
	python3 scripts/hold_share.py --netlist $(STEPB_TOP)/stepping_b.v --limit $(HOLD_SHARE_LIMIT)

# a netlist whose hold buffers take 9.28% of its area, and one that is not there
hold-share-selftest:
	$(call must_fail,$(SELFTEST)/hold_share.log,^hold_share: FAIL 9\.28% of the standard-cell area,a netlist over the limit,\
	  python3 scripts/hold_share.py --netlist tests/cases/hold_share/over_limit.v --limit $(HOLD_SHARE_LIMIT))
	$(call must_fail,$(SELFTEST)/hold_share_missing.log,^hold_share: cannot run,a missing netlist,\
	  python3 scripts/hold_share.py --netlist tests/cases/hold_share/no_such_netlist.v --limit $(HOLD_SHARE_LIMIT))
