# ECO 1 on release 1.1: the release's sources with the ECO's patches, in a
# copy under the ECO's build folder; the release's own files stay as they are
ECO1 := build/dta_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL_FILES))

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/* model/*.py) eco/eco.mk
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@
$(sort $(ECO1_RTL) $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(SLICE_RTL_FILES))): $(ECO1_SRC)/applied ;

.PHONY: eco1-src eco1 eco1-bench
eco1-src: $(ECO1_SRC)/applied

# the patched bench's own list on the patched RTL, test=pace_reset included;
# the sign-off command takes twelve runs at most, so only this target runs it
eco1-bench: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1)/tb BENCH_RUNS=$(ECO1_SRC)/tb/runs.txt \
		BENCH_FILES="$(ECO1_SRC)/tb/dta_tb_pkg.sv $(ECO1_SRC)/tb/dta_tb.sv" \
		RTL_FILES="$(wildcard $(ECO1_SRC)/rtl/*.sv) $(wildcard sim/macros/*.sv) $(wildcard sim/cells/*.sv)"
eco1: $(ECO1)/final.gds $(call top_view_files,$(ECO1)) $(ECO1)/synth.v
