# flat timing of both levels in laypnr, one session a mode and corner
flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))
flat_inputs = $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(call spef,dta,$(1)) $(call spef,dta_slice,$(1))

$(CHECKS)/flat/%.txt: scripts/flat_timing.tcl constraints/dta.func.sdc constraints/dta.func_scan.sdc constraints/dta.shift.sdc \
		constraints/dta.common.sdc $(wildcard $(call flat_inputs,SS) $(call flat_inputs,FF))
	@$(call require,$(call flat_inputs,$(flat_corner)))
	@mkdir -p $(@D)
	FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_OUT=$(@D) \
	SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	SLICE_SPEF=$(call spef,dta_slice,$(flat_corner)) TOP_SPEF=$(call spef,dta,$(flat_corner)) \
		$(RUN) laypnr -threads $(THREADS) -exit scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; rm -f $@; echo "FAIL cannot run: the $* session stopped"; exit 1; }
	@grep -qx complete $@ || { rm -f $@; echo "FAIL cannot run: the $* session ended early"; exit 1; }
