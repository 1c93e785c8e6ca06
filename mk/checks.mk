# Layout checks of the finished levels: clock slew, targets, the IR drops of both levels added,
# and flat timing across the hierarchy. They read the final stage as it stands and build nothing.
# The targets and the floorplan check both run, and either failing fails the step.
CHECKS := build/checks
STA := sta -no_init -no_splash -threads 1 -exit

.PHONY: check-clock-slew-part check-clock-slew-top check-targets-part check-targets-top clock-arrivals-top check-ir-sum flat-timing \
	checks-selftest clock-slew-selftest targets-selftest ir-sum-selftest flat-timing-selftest view-bounds-selftest

check-clock-slew-part:
	LEVEL=uster_part OUT=$(PART) THREADS=1 CHECK_DIR=$(CHECKS)/uster_part $(OPENROAD) scripts/check_clock_slew.tcl
check-clock-slew-top:
	LEVEL=uster_top OUT=$(TOP) THREADS=1 CHECK_DIR=$(CHECKS)/uster_top $(OPENROAD) scripts/check_clock_slew.tcl

check-targets-part:
	LEVEL=uster_part OUT=$(PART) THREADS=1 CHECK_DIR=$(CHECKS)/uster_part $(OPENROAD) scripts/check_targets.tcl; status=$$?; \
	STAGE=final LEVEL=uster_part OUT=$(PART) THREADS=2 $(OPENROAD) scripts/check_floorplan.tcl || status=1; exit $$status
check-targets-top:
	LEVEL=uster_top OUT=$(TOP) THREADS=1 CHECK_DIR=$(CHECKS)/uster_top $(OPENROAD) scripts/check_targets.tcl; status=$$?; \
	STAGE=final LEVEL=uster_top OUT=$(TOP) THREADS=2 $(OPENROAD) scripts/check_floorplan.tcl || status=1; exit $$status

# every register's clock arrival at SS in a table, with its spread; CHECK_ODB and CHECK_SPEF
# (estimate for a stage without a SPEF) point it at another stage
clock-arrivals-top:
	LEVEL=uster_top OUT=$(TOP) THREADS=1 CHECK_DIR=$(CHECKS)/uster_top $(OPENROAD) scripts/clock_arrivals.tcl

check-ir-sum:
	python3 scripts/check_ir_sum.py

flat-timing:
	FLAT_DIR=$(CHECKS)/flat $(STA) scripts/flat_timing.tcl

# Each selftest feeds its check a bad input and passes only when the check fails on it for the
# expected reason. The partition's final stage is the default input, and the SELFTEST_* names
# below can point them at another stage (SELFTEST_SPEF=estimate for a database without a SPEF).
SELFTEST := $(CHECKS)/selftest
SELFTEST_ODB ?= $(PART)/final/final.odb
SELFTEST_SPEF ?= $(PART)/final/final.spef
SELFTEST_PART_NETLIST ?= $(PART)/final/final.v
SELFTEST_PART_SPEF ?= $(PART)/final/final.spef
SELFTEST_TOP_NETLIST ?= $(TOP)/final/final.v
SELFTEST_TOP_SPEF ?= $(TOP)/final/final.spef

# must_fail LOG, EXPECTED LINE, WHAT, COMMAND
define must_fail
	@mkdir -p $(SELFTEST)
	@if $(4) > $(1) 2>&1; then \
	  echo "$@: FAIL, the check passed $(3) (see $(1))"; exit 1; \
	fi
	@grep -q -E '$(2)' $(1) || { tail -20 $(1); echo "$@: FAIL, the check failed, but not on $(3)"; exit 1; }
	@echo "$@: pass, the check failed on $(3)"
endef

checks-selftest: clock-slew-selftest targets-selftest ir-sum-selftest flat-timing-selftest

# the clock tree's root buffer swapped for the kit's weakest buffer
clock-slew-selftest:
	$(call must_fail,$(SELFTEST)/clock_slew.log,^clock slew slow func: FAIL.* [1-9][0-9]* of [0-9]+ pins over,a weak clock root,\
	  LEVEL=uster_part OUT=$(PART) THREADS=1 CHECK_DIR=$(SELFTEST) CHECK_ODB=$(SELFTEST_ODB) CHECK_SPEF=$(SELFTEST_SPEF) \
	  CHECK_CORNERS=slow CHECK_MODES=func CHECK_SWAP="clkbuf_0_clk HB1xp67_ASAP7_75t_L" $(OPENROAD) scripts/check_clock_slew.tcl)

# a leaf clock buffer weakened, so its registers lag the rest, and the SLVT limit at 1%
targets-selftest:
	$(call must_fail,$(SELFTEST)/targets.log,^target FAIL skew clk slow,a late clock leaf,\
	  LEVEL=uster_part OUT=$(PART) THREADS=1 CHECK_DIR=$(SELFTEST) CHECK_ODB=$(SELFTEST_ODB) CHECK_SPEF=$(SELFTEST_SPEF) \
	  MAX_SLVT_PCT=1 CHECK_SWAP="clkbuf_leaf_0_clk HB1xp67_ASAP7_75t_L" $(OPENROAD) scripts/check_targets.tcl)
	@grep -q '^target FAIL SLVT share' $(SELFTEST)/targets.log || { echo "$@: FAIL, the SLVT share passed a 1% limit"; exit 1; }
	@echo "$@: pass, the check failed on an SLVT share over 1%"

# the top's drop over its share on VDD, and a report with one supply net only
IR_CASES := tests/cases/ir_sum
ir-sum-selftest:
	@mkdir -p $(SELFTEST)
	@python3 scripts/check_ir_sum.py --part $(IR_CASES)/within_part.json --top $(IR_CASES)/within_top.json \
	  > $(SELFTEST)/ir_within.log 2>&1 || { cat $(SELFTEST)/ir_within.log; echo "$@: FAIL, drops within the limit failed"; exit 1; }
	$(call must_fail,$(SELFTEST)/ir_over.log,^target FAIL IR drop VDD,a sum over 3%,\
	  python3 scripts/check_ir_sum.py --part $(IR_CASES)/within_part.json --top $(IR_CASES)/over_top.json)
	$(call must_fail,$(SELFTEST)/ir_one_net.log,VSS is analysed at one level only,a missing net,\
	  python3 scripts/check_ir_sum.py --part $(IR_CASES)/within_part.json --top $(IR_CASES)/one_net_top.json)
	$(call must_fail,$(SELFTEST)/ir_missing.log,cannot be read,a missing report,\
	  python3 scripts/check_ir_sum.py --part $(SELFTEST)/no_such_report.json --top $(IR_CASES)/within_top.json)

# The partition alone under 600 ps of extra setup uncertainty, which leaves it a 576 ps cycle;
# then the top linked to a netlist without the partition's module.
flat-timing-selftest:
	@mkdir -p $(SELFTEST)
	@echo 'set_clock_uncertainty -setup 600 [get_clocks clk]' > $(SELFTEST)/tight_clock.sdc
	$(call must_fail,$(SELFTEST)/flat_tight.log,^flat timing: FAIL part func slow: setup slack,a tightened clock,\
	  FLAT_DIR=$(SELFTEST)/flat FLAT_VIEWS=part FLAT_MODES=func FLAT_CORNERS=slow FLAT_EXTRA_SDC=$(SELFTEST)/tight_clock.sdc \
	  PART_NETLIST=$(SELFTEST_PART_NETLIST) PART_SPEF=$(SELFTEST_PART_SPEF) $(STA) scripts/flat_timing.tcl)
	$(call must_fail,$(SELFTEST)/flat_unlinked.log,instances found.* [1-9][0-9]* linked wrongly,unlinked partitions,\
	  FLAT_DIR=$(SELFTEST)/flat FLAT_VIEWS=flat FLAT_MODES=func FLAT_CORNERS=slow \
	  PART_NETLIST=tests/cases/flat_timing/no_partition.v PART_SPEF=$(SELFTEST_PART_SPEF) \
	  TOP_NETLIST=$(SELFTEST_TOP_NETLIST) TOP_SPEF=$(SELFTEST_TOP_SPEF) $(STA) scripts/flat_timing.tcl)

# the partition's views from a small model: the early arcs at the early arrivals and the checks as
# tables, then figures without the output's arrivals; the top's views from a model with two clocks:
# each clock's arcs and checks from its own figures, a reset with a setup check only, then figures
# without the second clock's checks
VIEW_CASES := tests/cases/view_bounds
view-bounds-selftest:
	@mkdir -p $(SELFTEST)
	@python3 scripts/view_bounds.py --model $(VIEW_CASES)/model.lib --figures $(VIEW_CASES)/figures.ports --load 5.76 \
	  --late $(SELFTEST)/view_late.lib --early $(SELFTEST)/view_early.lib > $(SELFTEST)/view_bounds.log 2>&1 \
	  || { cat $(SELFTEST)/view_bounds.log; echo "$@: FAIL, the views were not written"; exit 1; }
	@grep -q 'values("188.00000, 190.00000, 194.00000")' $(SELFTEST)/view_early.lib \
	  && grep -q 'values("201.00000, 203.00000, 207.00000")' $(SELFTEST)/view_late.lib \
	  && grep -q 'index_1("13.00000, 31.00000, 64.00000")' $(SELFTEST)/view_late.lib \
	  || { echo "$@: FAIL, the views do not hold the figures"; exit 1; }
	@echo "$@: pass, the views hold the figures"
	$(call must_fail,$(SELFTEST)/view_bounds_missing.log,^view_bounds: FAIL no figures for 1 timed pins,an output without figures,\
	  python3 scripts/view_bounds.py --model $(VIEW_CASES)/model.lib --figures $(VIEW_CASES)/no_output.ports --load 5.76 \
	  --late $(SELFTEST)/view_late_missing.lib --early $(SELFTEST)/view_early_missing.lib)
	@python3 scripts/view_bounds.py --model $(VIEW_CASES)/two_clocks.lib --figures $(VIEW_CASES)/two_clocks.ports --load 5.76 \
	  --late $(SELFTEST)/view_two_late.lib --early $(SELFTEST)/view_two_early.lib > $(SELFTEST)/view_two_clocks.log 2>&1 \
	  || { cat $(SELFTEST)/view_two_clocks.log; echo "$@: FAIL, the views of two clocks were not written"; exit 1; }
	@grep -q 'values("148.00000, 150.00000, 154.00000")' $(SELFTEST)/view_two_early.lib \
	  && grep -q 'values("278.00000, 280.00000, 284.00000")' $(SELFTEST)/view_two_early.lib \
	  && grep -q 'values("293.00000, 295.00000, 299.00000")' $(SELFTEST)/view_two_late.lib \
	  && grep -q 'values("-30.00000, -22.00000, -10.00000")' $(SELFTEST)/view_two_late.lib \
	  && grep -q 'values("-41.00000, -33.00000, -21.00000")' $(SELFTEST)/view_two_late.lib \
	  && grep -q 'values("-5.00000, 3.00000")' $(SELFTEST)/view_two_late.lib \
	  && ! grep -q 'constraint(scalar)' $(SELFTEST)/view_two_late.lib \
	  || { echo "$@: FAIL, the views do not hold each clock's figures"; exit 1; }
	@echo "$@: pass, the views hold each clock's figures"
	$(call must_fail,$(SELFTEST)/view_bounds_clock.log,^view_bounds: FAIL no figures for 1 timed pins.* reg_req,a clock without figures,\
	  python3 scripts/view_bounds.py --model $(VIEW_CASES)/two_clocks.lib --figures $(VIEW_CASES)/one_clock.ports --load 5.76 \
	  --late $(SELFTEST)/view_late_clock.lib --early $(SELFTEST)/view_early_clock.lib)
