# flat timing of both levels in laypnr, one session a mode and corner
flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))
flat_inputs = $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(call spef,$(FLAT_TOP),$(1)) $(call spef,dta_slice,$(1))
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
SLICE_SPEF=$(call spef,dta_slice,$(3)) TOP_SPEF=$(call spef,$(FLAT_TOP),$(3)) \
	$(RUN) laypnr -threads $(THREADS) -exit $(1) > $(basename $@).log 2>&1 \
	|| { tail -20 $(basename $@).log; rm -f $@; echo "FAIL cannot run: the $(notdir $(basename $@)) session stopped"; exit 1; }
@grep -qx complete $@ || { rm -f $@; echo "FAIL cannot run: the $(notdir $(basename $@)) session ended early"; exit 1; }
endef

$(CHECKS)/flat/%.txt: scripts/flat_timing.tcl $(flat_sources)
	$(call flat_session,scripts/flat_timing.tcl,$(flat_mode),$(flat_corner))

# partition port budgets, function mode only
$(CHECKS)/flat/budgets_%.txt: scripts/flat_budgets.tcl $(flat_sources)
	$(call flat_session,scripts/flat_budgets.tcl,func,$*)
