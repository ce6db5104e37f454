# ECO 1: the patched RTL synthesized as the equivalence reference, and the
# ECO script on the routed top database of release 1.1
$(ECO1)/synth.inputs: $(ECO1_RTL) $(TOP_SDC) $(SLICE)/dta_slice.lef $(SLICE)/dta_slice.lib tools/synth.tcl build/tools.version FORCE
	@$(stamp)
$(ECO1)/synth.v: $(ECO1)/synth.inputs
	MACRO_LIBS="$(TOP_MACROS)" $(TIME) $(RUN) gatesyn tools/synth.tcl dta $(@D) $(word 1,$(TOP_SDC)) \
		$(ECO1_RTL) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }

$(ECO1)/final.inputs: $(TOP)/final.odb eco/eco1/eco.tcl $(TOP_SETUP) $(TOP_SDC) constraints/dta.func_scan.sdc FORCE
	@$(stamp)
$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v &: $(ECO1)/final.inputs
	ECO_START=$(TOP)/final.odb $(call layout,dta,eco/eco1/eco.tcl,eco)

$(eval $(call top_views,$(ECO1)))
