# flat timing of both levels in laypnr, one session a mode and corner
flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))
flat_inputs = $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(call spef,$(FLAT_TOP),$(1)) $(call spef,$(FLAT_SLICE),$(1))
# the top's hand-off constraints of a mode, written with its views
flat_sdc = $(FLAT_TOP_DIR)/dta_$(1).sdc

flat_sources = scripts/flat_read.tcl $(wildcard $(call flat_sdc,func) $(call flat_sdc,shift) \
	$(call flat_inputs,SS) $(call flat_inputs,FF))

# one session: script, mode, corner
define flat_session
@$(call require,$(call flat_inputs,$(3)) $(call flat_sdc,$(2)))
@mkdir -p $(@D)
FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(@D) TOP_SDC=$(call flat_sdc,$(2)) \
SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
SLICE_SPEF=$(call spef,$(FLAT_SLICE),$(3)) TOP_SPEF=$(call spef,$(FLAT_TOP),$(3)) \
	$(RUN) laypnr -threads $(THREADS) -exit $(1) > $(basename $@).log 2>&1 \
	|| { tail -20 $(basename $@).log; rm -f $@; echo "FAIL cannot run: the $(notdir $(basename $@)) session stopped"; exit 1; }
@grep -qx complete $@ || { rm -f $@; echo "FAIL cannot run: the $(notdir $(basename $@)) session ended early"; exit 1; }
endef

$(CHECKS)/flat/%.txt: scripts/flat_timing.tcl $(flat_sources)
	$(call flat_session,scripts/flat_timing.tcl,$(flat_mode),$(flat_corner))

# partition port budgets, function mode only
$(CHECKS)/flat/budgets_%.txt: scripts/flat_budgets.tcl $(flat_sources)
	$(call flat_session,scripts/flat_budgets.tcl,func,$*)

# sessions of the period study: level, corner, then the level's own inputs
study_session = mkdir -p $(@D); $(3) FLAT_CORNER=$(2) FLAT_OUT=$(@D) STUDY_LEVEL=$(1) $(RUN) laypnr -threads $(THREADS) \
	-exit scripts/period_study.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }; \
	grep -qx complete $(basename $@).log || { echo "FAIL cannot run: the $(notdir $(basename $@)) session ended early"; exit 1; }
$(STUDY)/slice_SS.tsv: scripts/period_study.tcl scripts/corner_libraries.tcl constraints/dta_slice_1200.func.sdc $(SLICE_SDC)
	$(call study_session,slice,SS,DESIGN=dta_slice NETLIST=$(SIGNOFF_OUT)/dta_slice/layout/final.v \
		SPEF=$(call spef,dta_slice,SS) STUDY_SDC=constraints/dta_slice_1200.func.sdc)
$(STUDY)/top_SS.tsv: scripts/period_study.tcl scripts/corner_libraries.tcl constraints/dta_1200.func.sdc $(TOP_SDC)
	$(call study_session,top,SS,DESIGN=dta NETLIST=$(SIGNOFF_OUT)/dta_eco1/layout/final.v \
		SPEF=$(call spef,dta_eco1,SS) SLICE_VIEW=$(SLICE)/dta_slice.lib \
		STUDY_SDC="constraints/dta_1200.func.sdc constraints/dta.func_scan.sdc")
$(STUDY)/flat_%.tsv: scripts/period_study.tcl scripts/flat_read.tcl scripts/corner_libraries.tcl $(STUDY)/flat_func.sdc
	$(call study_session,flat,$*,FLAT_MODE=func TOP_SDC=$(STUDY)/flat_func.sdc \
		SLICE_NETLIST=$(SIGNOFF_OUT)/dta_slice/layout/final.v TOP_NETLIST=$(SIGNOFF_OUT)/dta_eco1/layout/final.v \
		SLICE_SPEF=$(call spef,dta_slice,$*) TOP_SPEF=$(call spef,dta_eco1,$*))
$(STUDY)/shift/slice_SS.tsv: scripts/period_study.tcl scripts/corner_libraries.tcl constraints/dta_slice.shift.sdc
	$(call study_session,slice,SS,DESIGN=dta_slice NETLIST=$(SIGNOFF_OUT)/dta_slice/layout/final.v \
		SPEF=$(call spef,dta_slice,SS) STUDY_SDC=constraints/dta_slice.shift.sdc)
$(STUDY)/shift/top_SS.tsv: scripts/period_study.tcl scripts/corner_libraries.tcl constraints/dta.shift.sdc
	$(call study_session,top,SS,DESIGN=dta NETLIST=$(SIGNOFF_OUT)/dta_eco1/layout/final.v \
		SPEF=$(call spef,dta_eco1,SS) SLICE_VIEW=$(SLICE)/dta_slice.lib STUDY_SDC=constraints/dta.shift.sdc)
