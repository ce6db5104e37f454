RTL_FILES ?= $(wildcard rtl/*.sv) $(wildcard sim/macros/*.sv) $(wildcard sim/cells/*.sv)
BENCH_FILES := tb/dta_tb_pkg.sv tb/dta_tb.sv
BENCH_RUNS := tb/runs.txt
BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/dta_tb
BENCH_PERIOD_NS ?= 0.909
BENCH_THREADS ?= 4

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(RTL_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique -j $(BENCH_THREADS) \
	  --top-module dta_tb -Mdir $(BENCH_DIR)/obj -o dta_tb \
	  $(BENCH_FILES) $(RTL_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# the clock period goes last on each line of plusargs, after the run's own;
# a line with a word that is not a plusarg fails, since the testbench would
# run its default run under that line's name
bench: $(BENCH_BIN)
	@failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  bad=; for word in $$args; do case $$word in +*) ;; *) bad=$$word;; esac; done; \
	  if [ -n "$$bad" ]; then \
	    printf 'FAIL %-18s %s is not a plusarg\n' "$$args" "$$bad"; failed=1; continue; \
	  fi; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL\|%Error' $$log || [ "$$last" != "BENCH PASS" ]; then \
	    printf 'FAIL %-18s %6.1f s  %s\n' $$name $$seconds $$log; failed=1; \
	  else \
	    printf 'pass %-18s %6.1f s\n' $$name $$seconds; \
	  fi; \
	done < $(BENCH_RUNS); \
	exit $$failed
