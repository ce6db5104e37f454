THREADS ?= 8
CPUS ?= 0-7
RUN := taskset -c $(CPUS)
export THREADS FLOW_HOME

# the speed grade: empty for the 1.1 GHz grade of release 1.2, _1200 for the
# 1.2 GHz grade, which builds release 1.1's sources with ECO 1's patches into
# folders and constraints of its own name
GRADE ?=
SOURCE := $(if $(GRADE),build/dta_eco1/src/)
export GRADE

# the tree builder's own skew bound, which the clock stages pass on; unbounded,
# it spends skew on timing
CTS_ARGS := -max_skew 30
export CTS_ARGS

NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# a stage reruns only when the hash of its inputs changes: the .inputs file is
# rewritten only then, and the stage's outputs depend on it alone.
stamp = mkdir -p $(@D)/logs; { sha256sum $(filter-out FORCE,$^); cat build/tools.version; echo "CTS_ARGS $(CTS_ARGS)"; } > $@.new; \
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

build/tools.version: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; laypnr --version; eqcheck --version; } 2>&1 | grep -v generated-by > $@.new; \
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# wall time and peak memory of each stage run
TIME = /usr/bin/time -a -o build/stage_times.txt -f "$@ %e s %M kB"

# laypnr stage: design, script, log name
define layout
	RESULTS_DIR=$(dir $@) DESIGN=$(1) $(TIME) $(RUN) laypnr -exit $(2) > $(dir $@)logs/$(3).log 2>&1 \
		|| { tail -20 $(dir $@)logs/$(3).log; exit 1; }
endef

SLICE := build/dta_slice$(GRADE)
SLICE_RTL_FILES = $(wildcard rtl/*_pkg.sv) rtl/dta_slice.sv $(wildcard rtl/slice_*.sv) rtl/sram_sp_256x128.sv \
	rtl/sram_1r1w_128x64.sv rtl/clock_gate.sv $(wildcard rtl/sync_2ff.sv)
SLICE_RTL = $(addprefix $(SOURCE),$(SLICE_RTL_FILES))
SLICE_SDC := $(if $(GRADE),constraints/dta_slice$(GRADE).func.sdc) constraints/dta_slice.func.sdc constraints/dta_slice.common.sdc
SLICE_SETUP := flow/common/cells.tcl flow/common/reports.tcl flow/dta_slice/setup.tcl
SLICE_MACROS := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeregfile_128x64.lib
LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(LEF)/asap7_tech_1x_201209.lef $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
SLICE_LEFS := $(KIT_LEFS) $(LEF)/fakeram_256x128.lef $(LEF)/fakeregfile_128x64.lef

$(SLICE)/synth.inputs: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl build/tools.version FORCE
	@$(stamp)
$(SLICE)/synth.v: $(SLICE)/synth.inputs
	MACRO_LIBS="$(SLICE_MACROS)" $(TIME) $(RUN) gatesyn tools/synth.tcl dta_slice $(@D) $(word 1,$(SLICE_SDC)) \
		$(SLICE_RTL) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -h 'FLOW-040\|^cells\|^area' $(@D)/logs/synth.log

$(SLICE)/floorplan.inputs: $(SLICE)/synth.v flow/dta_slice/floorplan.tcl flow/dta_slice/pin_plan.txt flow/common/pin_plan.tcl \
		$(SLICE_SETUP) $(SLICE_SDC) FORCE
	@$(stamp)
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.inputs
	$(call layout,dta_slice,flow/dta_slice/floorplan.tcl,floorplan)

# a new pin plan for the partition, from the pin placer under the floorplan's
# pin constraints; it replaces the committed plan and moves the pins under the top
pin-plan: $(SLICE)/synth.v
	mkdir -p $(SLICE)/pin_plan/logs && cp $< $(SLICE)/pin_plan/
	PIN_PLAN_NEW=1 RESULTS_DIR=$(SLICE)/pin_plan/ DESIGN=dta_slice $(RUN) laypnr -exit flow/dta_slice/floorplan.tcl \
		> $(SLICE)/pin_plan/logs/floorplan.log 2>&1 || { tail -20 $(SLICE)/pin_plan/logs/floorplan.log; exit 1; }
	PLAN_DB=$(SLICE)/pin_plan/floorplan.odb PLAN_OUT=flow/dta_slice/pin_plan.txt \
		PLAN_FROM="the pin placer on the netlist of commit $$(git rev-parse --short HEAD)" \
		PLAN_TARGET=pin-plan RESULTS_DIR=$(SLICE)/pin_plan/ $(RUN) laypnr -exit scripts/pin_plan.tcl
.PHONY: pin-plan

# the 1.2 GHz grade's top pins, those of release 1.2's routed top
pin-plan-1200: build/dta/final.odb
	PLAN_DB=$< PLAN_OUT=flow/dta/pin_plan_1200.txt PLAN_TARGET=pin-plan-1200 \
		PLAN_FROM="release 1.2's routed top, rebuilt by the flow of commit $$(git rev-parse --short HEAD)" \
		RESULTS_DIR=build/ $(RUN) laypnr -exit scripts/pin_plan.tcl
.PHONY: pin-plan-1200

$(SLICE)/scan.inputs: $(SLICE)/floorplan.odb flow/common/scan_swap.tcl $(SLICE_SETUP) FORCE
	@$(stamp)
$(SLICE)/scan.odb: $(SLICE)/scan.inputs
	$(call layout,dta_slice,flow/common/scan_swap.tcl,scan)

$(SLICE)/pdn.inputs: $(SLICE)/scan.odb flow/dta_slice/pdn.tcl $(SLICE_SETUP) FORCE
	@$(stamp)
$(SLICE)/pdn.odb: $(SLICE)/pdn.inputs
	$(call layout,dta_slice,flow/dta_slice/pdn.tcl,pdn)

$(SLICE)/place.inputs: $(SLICE)/pdn.odb flow/dta_slice/place.tcl flow/common/place_steps.tcl $(SLICE_SETUP) $(SLICE_SDC) FORCE
	@$(stamp)
$(SLICE)/place.odb: $(SLICE)/place.inputs
	$(call layout,dta_slice,flow/dta_slice/place.tcl,place)

$(SLICE)/stitch.inputs: $(SLICE)/place.odb flow/common/stitch.tcl $(SLICE_SETUP) $(SLICE_SDC) FORCE
	@$(stamp)
$(SLICE)/stitch.odb $(SLICE)/scan_chains.tsv &: $(SLICE)/stitch.inputs
	$(call layout,dta_slice,flow/common/stitch.tcl,stitch)

$(SLICE)/clock.inputs: $(SLICE)/stitch.odb flow/dta_slice/clock.tcl $(SLICE_SETUP) $(SLICE_SDC) FORCE
	@$(stamp)
$(SLICE)/clock.odb: $(SLICE)/clock.inputs
	$(call layout,dta_slice,flow/dta_slice/clock.tcl,clock)

$(SLICE)/route.inputs: $(SLICE)/clock.odb flow/dta_slice/route.tcl flow/common/route_steps.tcl flow/common/fill.tcl $(SLICE_SETUP) $(SLICE_SDC) FORCE
	@$(stamp)
$(SLICE)/route.odb: $(SLICE)/route.inputs
	$(call layout,dta_slice,flow/dta_slice/route.tcl,route)

$(SLICE)/final.inputs: $(SLICE)/route.odb flow/dta_slice/eco.tcl flow/common/eco_steps.tcl flow/common/route_steps.tcl flow/common/fill.tcl $(SLICE_SETUP) $(SLICE_SDC) FORCE
	@$(stamp)
$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v &: $(SLICE)/final.inputs
	$(call layout,dta_slice,flow/dta_slice/eco.tcl,eco)

# the stream of the final layout is KLayout's, with the kit's cell layouts
$(SLICE)/final.gds: $(SLICE)/final.def scripts/stream_gds.py
	$(TIME) $(RUN) klayout -zz -r scripts/stream_gds.py -rd def=$< -rd out=$@ \
		-rd lefs="$(SLICE_LEFS)" > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

# hand-off views of the routed partition: the timing views one corner a
# session, then each mode's constraints on the slow corner's wires
$(SLICE)/views_%.inputs: $(SLICE)/final.odb flow/dta_slice/views.tcl flow/common/views.tcl $(SLICE_SETUP) $(SLICE_SDC) FORCE
	@$(stamp)
$(SLICE)/dta_slice.lef $(SLICE)/dta_slice.lib $(SLICE)/dta_slice_slow.spef &: $(SLICE)/views_slow.inputs
	CORNER=SS $(call layout,dta_slice,flow/dta_slice/views.tcl,views_slow)
$(SLICE)/dta_slice_fast.lib $(SLICE)/dta_slice_fast.spef &: $(SLICE)/views_fast.inputs
	CORNER=FF $(call layout,dta_slice,flow/dta_slice/views.tcl,views_fast)
$(SLICE)/dta_slice_typical.lib $(SLICE)/dta_slice_typical.spef &: $(SLICE)/views_typical.inputs
	CORNER=TT $(call layout,dta_slice,flow/dta_slice/views.tcl,views_typical)
$(SLICE)/sdc_func.inputs $(SLICE)/sdc_shift.inputs: $(SLICE)/sdc_%.inputs: $(SLICE)/final.odb $(SLICE)/dta_slice_slow.spef flow/dta_slice/views.tcl flow/common/views.tcl \
		$(SLICE_SETUP) constraints/dta_slice.%.sdc $(SLICE_SDC) FORCE
	@$(stamp)
$(SLICE)/dta_slice_func.sdc $(SLICE)/dta_slice_shift.sdc: $(SLICE)/dta_slice_%.sdc: $(SLICE)/sdc_%.inputs
	MODE=$* $(call layout,dta_slice,flow/dta_slice/views.tcl,sdc_$*)

# the hand-off database, a copy of the final one
$(SLICE)/dta_slice.odb: $(SLICE)/final.odb
	cp $< $@

SLICE_VIEWS := $(SLICE)/dta_slice.lef $(SLICE)/dta_slice.lib $(SLICE)/dta_slice_typical.lib $(SLICE)/dta_slice_fast.lib \
	$(SLICE)/dta_slice_slow.spef $(SLICE)/dta_slice_typical.spef $(SLICE)/dta_slice_fast.spef \
	$(SLICE)/dta_slice_func.sdc $(SLICE)/dta_slice_shift.sdc $(SLICE)/final.v $(SLICE)/final.gds $(SLICE)/dta_slice.odb

TOP := build/dta$(GRADE)
TOP_RTL_FILES = $(wildcard rtl/*_pkg.sv) $(filter-out rtl/dta_slice.sv $(wildcard rtl/slice_*.sv),$(wildcard rtl/*.sv))
TOP_RTL = $(addprefix $(SOURCE),$(TOP_RTL_FILES))
TOP_SDC := $(if $(GRADE),constraints/dta$(GRADE).func.sdc constraints/dta$(GRADE).flow.sdc) constraints/dta.func.sdc \
	constraints/dta.common.sdc
TOP_SETUP := flow/common/cells.tcl flow/common/reports.tcl flow/dta/setup.tcl
TOP_MACROS := $(NLDM)/fakeregfile_64x64.lib $(SLICE)/dta_slice.lib
TOP_LEFS := $(KIT_LEFS) $(LEF)/fakeregfile_64x64.lef $(SLICE)/dta_slice.lef

$(TOP)/synth.inputs: $(TOP_RTL) $(TOP_SDC) $(SLICE)/dta_slice.lef $(SLICE)/dta_slice.lib tools/synth.tcl build/tools.version FORCE
	@$(stamp)
$(TOP)/synth.v: $(TOP)/synth.inputs
	MACRO_LIBS="$(TOP_MACROS)" $(TIME) $(RUN) gatesyn tools/synth.tcl dta $(@D) $(word 1,$(TOP_SDC)) \
		$(TOP_RTL) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -h 'FLOW-040\|^cells\|^area' $(@D)/logs/synth.log

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(SLICE)/dta_slice.lef $(SLICE)/dta_slice.lib flow/dta/floorplan.tcl \
		flow/common/pin_plan.tcl $(wildcard flow/dta/pin_plan$(GRADE).txt) $(TOP_SETUP) $(TOP_SDC) FORCE
	@$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call layout,dta,flow/dta/floorplan.tcl,floorplan)

$(TOP)/scan.inputs: $(TOP)/floorplan.odb flow/common/scan_swap.tcl $(TOP_SETUP) FORCE
	@$(stamp)
$(TOP)/scan.odb: $(TOP)/scan.inputs
	$(call layout,dta,flow/common/scan_swap.tcl,scan)

$(TOP)/pdn.inputs: $(TOP)/scan.odb flow/dta/pdn.tcl $(TOP_SETUP) FORCE
	@$(stamp)
$(TOP)/pdn.odb: $(TOP)/pdn.inputs
	$(call layout,dta,flow/dta/pdn.tcl,pdn)

$(TOP)/place.inputs: $(TOP)/pdn.odb flow/dta/place.tcl flow/common/place_steps.tcl flow/common/guide.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	@$(stamp)
$(TOP)/place.odb: $(TOP)/place.inputs
	$(call layout,dta,flow/dta/place.tcl,place)

$(TOP)/stitch.inputs: $(TOP)/place.odb $(SLICE)/scan_chains.tsv flow/common/stitch.tcl $(TOP_SETUP) $(TOP_SDC) FORCE
	@$(stamp)
$(TOP)/stitch.odb $(TOP)/scan_chains.tsv &: $(TOP)/stitch.inputs
	$(call layout,dta,flow/common/stitch.tcl,stitch)

$(TOP)/clock.inputs: $(TOP)/stitch.odb flow/dta/clock.tcl flow/dta/htree.tcl $(TOP_SETUP) $(TOP_SDC) constraints/dta.func_scan.sdc FORCE
	@$(stamp)
$(TOP)/clock.odb: $(TOP)/clock.inputs
	$(call layout,dta,flow/dta/clock.tcl,clock)

$(TOP)/route.inputs: $(TOP)/clock.odb $(SLICE)/dta_slice_fast.lib flow/dta/route.tcl flow/common/route_steps.tcl flow/common/fill.tcl $(TOP_SETUP) $(TOP_SDC) constraints/dta.func_scan.sdc FORCE
	@$(stamp)
$(TOP)/route.odb: $(TOP)/route.inputs
	$(call layout,dta,flow/dta/route.tcl,route)

$(TOP)/final.inputs: $(TOP)/route.odb $(SLICE)/dta_slice_fast.lib flow/dta/eco.tcl flow/dta/twins.tcl flow/common/eco_steps.tcl flow/common/route_steps.tcl flow/common/fill.tcl $(TOP_SETUP) $(TOP_SDC) constraints/dta.func_scan.sdc FORCE
	@$(stamp)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.inputs
	$(call layout,dta,flow/dta/eco.tcl,eco)

# the stream and hand-off views of a routed top in folder $(1): the top's
# own, and an ECO's beside it
define top_views
# the partition's own stream is merged in as a cell
$(1)/final.gds: $(1)/final.def $(SLICE)/final.gds scripts/stream_gds.py
	$$(TIME) $$(RUN) klayout -zz -r scripts/stream_gds.py -rd def=$$< -rd out=$$@ -rd lefs="$$(TOP_LEFS)" \
		-rd blocks=$(SLICE)/final.gds > $$(@D)/logs/gds.log 2>&1 || { tail -20 $$(@D)/logs/gds.log; exit 1; }

# hand-off views of the routed top, as for the partition; each corner's
# session times the partitions by their view of that corner
$(1)/views_%.inputs: $(1)/final.odb $$(TOP_VIEW_INPUTS) $$(TOP_SDC) constraints/dta.func_scan.sdc FORCE
	@$$(stamp)
$(1)/dta.lef $(1)/dta.lib $(1)/dta_slow.spef &: $(1)/views_slow.inputs
	CORNER=SS $$(call layout,dta,flow/dta/views.tcl,views_slow)
$(1)/dta_fast.lib $(1)/dta_fast.spef &: $(1)/views_fast.inputs
	CORNER=FF $$(call layout,dta,flow/dta/views.tcl,views_fast)
$(1)/dta_typical.lib $(1)/dta_typical.spef &: $(1)/views_typical.inputs
	CORNER=TT $$(call layout,dta,flow/dta/views.tcl,views_typical)
$(1)/sdc_func.inputs: $(1)/final.odb $$(TOP_VIEW_INPUTS) $(1)/dta_slow.spef $$(TOP_SDC) constraints/dta.func_scan.sdc FORCE
	@$$(stamp)
$(1)/sdc_shift.inputs: $(1)/final.odb $$(TOP_VIEW_INPUTS) $(1)/dta_slow.spef constraints/dta.shift.sdc constraints/dta.common.sdc FORCE
	@$$(stamp)
$(1)/dta_func.sdc $(1)/dta_shift.sdc: $(1)/dta_%.sdc: $(1)/sdc_%.inputs
	MODE=$$* $$(call layout,dta,flow/dta/views.tcl,sdc_$$*)

$(1)/dta.odb: $(1)/final.odb
	cp $$< $$@
endef

TOP_VIEW_INPUTS := $(SLICE)/dta_slice.lib $(SLICE)/dta_slice_typical.lib $(SLICE)/dta_slice_fast.lib \
	flow/dta/views.tcl flow/common/views.tcl $(TOP_SETUP)
$(eval $(call top_views,$(TOP)))
top_view_files = $(addprefix $(1)/,dta.lef dta.lib dta_typical.lib dta_fast.lib dta_slow.spef dta_typical.spef \
	dta_fast.spef dta_func.sdc dta_shift.sdc final.v final.gds dta.odb)
TOP_VIEWS := $(call top_view_files,$(TOP))

# placement checks for ci: unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies all fail
$(SLICE)/place.checked: $(SLICE)/place.odb tools/check_place.py
	python3 tools/check_place.py $(SLICE)/place.def $(SLICE)/logs/place.log $(SLICE)/logs/floorplan.log $(SLICE)/logs/pdn.log
	@touch $@

include tools/eqcheck.mk

FORCE:
.PHONY: FORCE
