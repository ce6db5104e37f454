CHECKS ?= build/checks$(GRADE)
SIGNOFF_OUT := build/signoff

# flat timing reads the netlists and parasitics that sign-off writes, so
# that the names of both agree
FLAT_SLICE ?= dta_slice$(GRADE)
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/$(FLAT_SLICE)/layout/final.v
FLAT_TOP ?= dta$(GRADE)
FLAT_TOP_DIR ?= $(TOP)
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(FLAT_TOP)/layout/final.v
spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef

FINAL_SLICE_NETLIST ?= $(SLICE)/final.v
FINAL_TOP_NETLIST ?= $(TOP)/final.v
FINAL_SLICE_DEF ?= $(SLICE)/final.def
FINAL_TOP_DEF ?= $(TOP)/final.def
SLICE_CHAINS ?= $(SLICE)/scan_chains.tsv
TOP_CHAINS ?= $(TOP)/scan_chains.tsv
SLICE_REPORT ?= $(SIGNOFF_OUT)/dta_slice$(GRADE)/report.json
TOP_REPORT ?= $(SIGNOFF_OUT)/dta$(GRADE)/report.json

FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(CHECKS)/flat/$(mode)_$(corner).txt))

# a check that can't run fails
require = for file in $(1); do [ -e "$$file" ] || { echo "FAIL cannot run: $$file is missing"; exit 1; }; done

CHECK_TARGETS := check-flat-timing check-boundary-hold check-clock check-hold-buffers check-slvt check-ir \
	check-utilization check-latency check-scan check-xprop $(if $(GRADE),,check-eco1-flat-timing check-release-layouts)

# the 1.2 GHz grade's RTL is ECO 1's, and its levels take their own shares of the IR limit
ifneq ($(GRADE),)
LATENCY_RTL := $(SOURCE)rtl
XPROP_RTL := $(SOURCE)rtl
IR_SHARES := 0.85 2.15
endif

.PHONY: checks check-faults flat-budgets $(CHECK_TARGETS)

checks:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
	  log=$(CHECKS)/$$target.log; \
	  $(MAKE) --no-print-directory $$target > $$log 2>&1; \
	  status=$$?; \
	  line=$$(grep -E '^(PASS|FAIL) ' $$log | tail -n 1); \
	  if [ $$status -ne 0 ]; then \
	    failed=1; \
	    case "$$line" in FAIL*) ;; *) line="FAIL stopped, see $$log" ;; esac; \
	  fi; \
	  printf '%-20s %s\n' $$target "$$line"; \
	done; \
	grep -h '^pending: ' $(CHECK_TARGETS:%=$(CHECKS)/%.log) | sed 's/^pending: /pending row: /'; \
	$(if $(GRADE),,echo "1.2 GHz grade"; $(MAKE) --no-print-directory checks GRADE=_1200 || failed=1;) \
	exit $$failed

check-faults:
	python3 -m pytest -q -p no:cacheprovider tests/test_check_flat.py tests/test_check_cells.py \
		tests/test_check_ir.py tests/test_check_sim.py

# flat timing, boundary hold and the clock tree, from one session a mode and corner
check-flat-timing: $(FLAT_SESSIONS)
	python3 scripts/check_flat.py timing $(CHECKS)/flat

check-boundary-hold: $(FLAT_SESSIONS)
	python3 scripts/check_flat.py boundary-hold $(CHECKS)/flat

check-clock: $(CHECKS)/flat/func_SS.txt $(CHECKS)/flat/func_FF.txt
	python3 scripts/check_flat.py clock $(CHECKS)/flat

# flat timing of ECO 1's top with the unchanged partitions, from the ECO's
# sign-off netlist and parasitics and its hand-off constraints
check-eco1-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing CHECKS=$(CHECKS)/eco1 FLAT_TOP=dta_eco1 FLAT_TOP_DIR=$(ECO1)

# the spine's share of each partition port, measured for the next budgets
flat-budgets: $(CHECKS)/flat/budgets_SS.txt $(CHECKS)/flat/budgets_FF.txt

# release 1.2's final layouts, byte for byte those of its release run, so that
# a change to a shared script is seen (the sums are sha256sum's of that run)
LAYOUT_ROOT ?= .
check-release-layouts:
	@cd $(LAYOUT_ROOT) && $(call require,$(SLICE)/final.def $(TOP)/final.def $(ECO1)/final.def)
	@cd $(LAYOUT_ROOT) && sha256sum --strict -c $(CURDIR)/runs/release_1_2_layouts.sha256 \
		&& echo "PASS release 1.2's final layouts are those of its release run" \
		|| { echo "FAIL a final layout of release 1.2 has changed"; exit 1; }

# cell counts of the final databases
check-hold-buffers:
	@$(call require,$(FINAL_SLICE_DEF) $(FINAL_TOP_DEF) $(SLICE)/dta_slice.lef)
	python3 scripts/check_cells.py hold-buffers $(FINAL_SLICE_DEF) $(FINAL_TOP_DEF) $(SLICE)/dta_slice.lef

check-slvt:
	@$(call require,$(FINAL_SLICE_DEF) $(FINAL_TOP_DEF) $(SLICE)/dta_slice.lef)
	python3 scripts/check_cells.py slvt $(FINAL_SLICE_DEF) $(FINAL_TOP_DEF) $(SLICE)/dta_slice.lef

check-utilization:
	@$(call require,$(FINAL_SLICE_DEF) $(SLICE)/scan.def)
	python3 scripts/check_cells.py utilization $(FINAL_SLICE_DEF) $(SLICE)/scan.def

# static drop of both levels, from their sign-off reports
check-ir:
	@$(call require,$(SLICE_REPORT) $(TOP_REPORT))
	python3 scripts/check_ir.py $(SLICE_REPORT) $(TOP_REPORT) $(IR_SHARES)

# simulations
check-latency: $(CHECKS)/latency/sim.log
	python3 scripts/check_sim.py latency $<

check-xprop: $(CHECKS)/xprop/rtl/sim.log $(CHECKS)/xprop/netlist/sim.log
	python3 scripts/check_sim.py xprop $^

check-scan: $(CHECKS)/scan/dta_slice/sim.log $(CHECKS)/scan/dta/sim.log
	python3 scripts/check_sim.py scan $^

# the chain tables are no prerequisites, so that this never starts the flow
$(CHECKS)/scan/dta_slice/scan_chains.svh: scripts/scan_chains.py FORCE
	@$(call require,$(SLICE_CHAINS))
	python3 scripts/scan_chains.py slice $@ $(SLICE_CHAINS)

$(CHECKS)/scan/dta/scan_chains.svh: scripts/scan_chains.py FORCE
	@$(call require,$(SLICE_CHAINS) $(TOP_CHAINS))
	python3 scripts/scan_chains.py top $@ $(SLICE_CHAINS) $(TOP_CHAINS)

$(CHECKS)/cells/asap7_cells.v: scripts/sim_cells.py
	python3 scripts/sim_cells.py $@

# release 1.2's routed levels timed at the 1.2 GHz grade's period: each level
# under the grade's constraints, and both flat under ECO 1's hand-off
# constraints with the period, the idle scan budgets and the one-period
# bounds of the grade put in
STUDY := build/study
STUDY_SESSIONS := $(foreach level,slice top flat,$(STUDY)/$(level)_SS.tsv) $(STUDY)/flat_FF.tsv \
	$(STUDY)/shift/slice_SS.tsv $(STUDY)/shift/top_SS.tsv
.PHONY: period-study
period-study: $(STUDY_SESSIONS)
	python3 scripts/period_study.py $(STUDY)

$(STUDY)/flat_func.sdc: $(ECO1)/dta_func.sdc
	@mkdir -p $(@D)
	sed -e 's/-period 909.0000/-period 833.0000/' -e 's/delay 318.0000 -clock/delay 292.0000 -clock/' \
		-e 's/delay 364.0000 -clock/delay 333.0000 -clock/' -e 's/ 909.0000$$/ 833.0000/' $< > $@
	! grep -q 909 $@

include tools/checks.mk tools/sim.mk

