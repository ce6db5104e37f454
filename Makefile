include tools/flow.mk
include eco/eco.mk tools/eco.mk
-include model/model.mk
-include tb/bench.mk
include scripts/checks.mk

# both levels to their hand-off views and databases
.DEFAULT_GOAL := views

.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-stitch slice-clock slice-route
.PHONY: slice-final slice-gds slice-views
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-scan: $(SLICE)/scan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-place: $(SLICE)/place.odb
slice-stitch: $(SLICE)/stitch.odb
slice-clock: $(SLICE)/clock.odb
slice-route: $(SLICE)/route.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE_VIEWS)

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-stitch top-clock top-route top-final top-gds
.PHONY: top-views
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-stitch: $(TOP)/stitch.odb
top-clock: $(TOP)/clock.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-views: $(TOP_VIEWS)

# every level to its stream, and the hand-off views and databases of both
.PHONY: signoff-layout views
signoff-layout: $(SLICE)/final.gds $(TOP)/final.gds
views: $(SLICE_VIEWS) $(TOP_VIEWS)

.PHONY: ci-flow equivalence equivalence-slice equivalence-top
ci-flow: $(SLICE)/place.checked
equivalence: equivalence-slice


# floorplan and scan targets of the placed levels, and the check's own faults
.PHONY: floorplan-check
floorplan-check: $(SLICE)/place.odb $(TOP)/place.odb
	python3 scripts/check_floorplan.py slice $(SLICE)/place.def
	python3 scripts/check_floorplan.py top $(TOP)/place.def $(SLICE)/dta_slice.lef
	python3 -m pytest -q tests/test_check_floorplan.py

# every level from its RTL to GDS and ECO 1 on the top, the sign-off command
# at each level, the partition first, then on the ECO, and the project's own
# checks; each runs whatever the others gave, and any failure fails the target. SIGNOFF_FLAGS passes options
# to both sign-off runs: --release applies the release bars, and -j N sets the
# cores they use.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: signoff-layout views eco1 grade-1200
	@status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/dta_slice.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/dta.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/dta_eco1.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/dta_slice_1200.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/dta_1200.toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# the 1.2 GHz grade: ECO 1's sources, both levels to their streams and views
# in folders of the grade's name; its RTL and testbench are ECO 1's, so
# bench-1200 runs the fourteen lines of the patched list
.PHONY: grade-1200 bench-1200
grade-1200: eco1-src
	$(MAKE) --no-print-directory GRADE=_1200 views
bench-1200: eco1-bench
