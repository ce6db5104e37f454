CHECKS ?= build/checks
SIGNOFF_OUT := build/signoff

# flat timing reads the netlists and parasitics that sign-off writes, so
# that the names of both agree
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/dta_slice/layout/final.v
FLAT_TOP ?= dta
FLAT_TOP_DIR ?= $(TOP)
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(FLAT_TOP)/layout/final.v
spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef

FINAL_SLICE_NETLIST ?= $(SLICE)/final.v
FINAL_TOP_NETLIST ?= $(TOP)/final.v
FINAL_SLICE_DEF ?= $(SLICE)/final.def
FINAL_TOP_DEF ?= $(TOP)/final.def
SLICE_CHAINS ?= $(SLICE)/scan_chains.tsv
TOP_CHAINS ?= $(TOP)/scan_chains.tsv
SLICE_REPORT ?= $(SIGNOFF_OUT)/dta_slice/report.json
TOP_REPORT ?= $(SIGNOFF_OUT)/dta/report.json

FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(CHECKS)/flat/$(mode)_$(corner).txt))

# a check that can't run fails
require = for file in $(1); do [ -e "$$file" ] || { echo "FAIL cannot run: $$file is missing"; exit 1; }; done

CHECK_TARGETS := check-flat-timing check-boundary-hold check-clock check-hold-buffers check-slvt check-ir \
	check-utilization check-latency check-scan check-xprop check-eco1-flat-timing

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
	python3 scripts/check_ir.py $(SLICE_REPORT) $(TOP_REPORT)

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

include tools/checks.mk tools/sim.mk
