comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBS = $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
list = [$(subst $(space),$(comma) ,$(strip $(1)))]

# eqcheck refuses a path through a link and inputs in its own folder, so the
# job runs in the real folder with its inputs one level below.
# job: top, macro libraries, RTL, clocks, resets, further lines
define eqcheck_job
	rm -rf $(@D) && mkdir -p $(@D)/ref $(@D)/net
	$(RUN) gatesyn ref --top $(1) $(addprefix --lib ,$(EQ_LIBS) $(2)) --remove-port scan_out \
		--threads $(THREADS) -o $(@D)/ref/ref.v --findings $(@D)/ref/findings.txt $(3) > $(@D)/ref.log 2>&1
	python3 tools/remove_ports.py $(@D)/../place.v $(@D)/net/net.v scan_out
	cp -r $(@D)/../stages $(@D)/stages
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: $(call list,$(EQ_LIBS) $(realpath $(2)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call list,$(4))"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {$(5)}"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  $(6) } > $@
endef

$(SLICE)/eqcheck/job.yaml: $(SLICE)/place.odb tools/eqcheck.mk tools/remove_ports.py
	$(call eqcheck_job,dta_slice,$(SLICE_MACROS),$(SLICE_RTL),clk_core,rst_core_n: 0)

# with two clocks the guards against pulses on crossings cannot hold, so they are off
$(TOP)/eqcheck/job.yaml: $(TOP)/place.odb tools/eqcheck.mk tools/remove_ports.py
	$(call eqcheck_job,dta,$(TOP_MACROS),$(TOP_RTL),clk_core clk_reg,rst_core_n: 0$(comma) rst_reg_n: 0,echo "control_rule: off";)

equivalence-slice: $(SLICE)/eqcheck/job.yaml
	cd $(realpath $(SLICE))/eqcheck && $(RUN) eqcheck --config job.yaml

equivalence-top: $(TOP)/eqcheck/job.yaml
	cd $(realpath $(TOP))/eqcheck && $(RUN) eqcheck --config job.yaml
