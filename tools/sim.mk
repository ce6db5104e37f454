# simulations in poppy
# the exit status goes into the log, where the judging script reads it
SIM_THREADS ?= $(THREADS)
simulate = $(RUN) poppy sim -f $(1) --top $(2) --threads $(SIM_THREADS) > $(3) 2>&1; echo "simulator exit $$?" >> $(3)

LATENCY_RTL ?= rtl
XPROP_RTL ?= rtl
MODELS = $(wildcard sim/macros/*.sv sim/cells/*.sv)

$(CHECKS)/latency/sim.log: tests/latency_tb.sv $(wildcard $(LATENCY_RTL)/*.sv) $(MODELS) tools/sim.mk
	@mkdir -p $(@D)
	ls $(LATENCY_RTL)/*.sv $(MODELS) tests/latency_tb.sv > $(@D)/files.f
	$(call simulate,$(@D)/files.f,latency_tb,$@)

$(CHECKS)/xprop/rtl/sim.log: tests/xprop_tb.sv $(wildcard $(XPROP_RTL)/*.sv) $(MODELS) tools/sim.mk
	@mkdir -p $(@D)
	ls $(XPROP_RTL)/*.sv $(MODELS) tests/xprop_tb.sv > $(@D)/files.f
	$(call simulate,$(@D)/files.f,xprop_tb,$@)

# netlists run with the kit's cell models and without specify blocks
gate_files = printf '%s\n' -nospecify $(CHECKS)/cells/asap7_cells.v $(MODELS)

# the synthesized netlists are no prerequisites, so that this never starts the flow
$(CHECKS)/xprop/netlist/sim.log: tests/xprop_tb.sv $(CHECKS)/cells/asap7_cells.v $(MODELS) tools/sim.mk FORCE
	@$(call require,$(SLICE)/synth.v $(TOP)/synth.v)
	@mkdir -p $(@D)
	$(gate_files) $(SLICE)/synth.v $(TOP)/synth.v tests/xprop_tb.sv > $(@D)/files.f
	$(call simulate,$(@D)/files.f,xprop_tb,$@)

# the final netlists are no prerequisites either
$(CHECKS)/scan/dta_slice/sim.log: tests/scan_tb.sv $(CHECKS)/scan/dta_slice/scan_chains.svh \
		$(CHECKS)/cells/asap7_cells.v $(MODELS) tools/sim.mk FORCE
	@$(call require,$(FINAL_SLICE_NETLIST))
	$(gate_files) +incdir+$(@D) $(FINAL_SLICE_NETLIST) tests/scan_tb.sv > $(@D)/files.f
	$(call simulate,$(@D)/files.f,scan_tb,$@)

$(CHECKS)/scan/dta/sim.log: tests/scan_tb.sv $(CHECKS)/scan/dta/scan_chains.svh $(CHECKS)/cells/asap7_cells.v \
		$(MODELS) tools/sim.mk FORCE
	@$(call require,$(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST))
	$(gate_files) +incdir+$(@D) $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST) tests/scan_tb.sv > $(@D)/files.f
	$(call simulate,$(@D)/files.f,scan_tb,$@)
