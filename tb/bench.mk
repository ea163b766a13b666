# BENCH
# make sim runs every test; make sim TEST=windows runs one; BENCH_RTL selects the design files.
# The clock gate and idle checks reach inside dut, so they are built here and stay out of the bench in design.json.
BENCH_DIR    ?= build/tb
BENCH_LIST   := $(RTL_FILES)
BENCH_RTL    ?= $(BENCH_LIST) $(filter-out $(BENCH_LIST),$(wildcard macros/*.sv))
BENCH_FILES  := model/rcc_model.sv tb/rcc_bench_pkg.sv tb/rcc_tb.sv tb/rcc_idle_check.sv tb/rcc_gate_check.sv
BENCH_TESTS  := workload windows throughput config resources results reset random,seed=1 random,seed=2 sweep
BENCH_PERIOD ?= 1.111
TEST         ?= $(BENCH_TESTS)

.PHONY: sim bench bench-build

bench: sim

bench-build: $(BENCH_DIR)/obj/Vrcc_tb

$(BENCH_DIR)/obj/Vrcc_tb: $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(or $(THREADS),4) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rcc_tb -Mdir $(BENCH_DIR)/obj -o Vrcc_tb \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes only when its last BENCH line is BENCH PASS and no line reports a failure.
sim: bench-build
	@failed=0; for run in $(TEST); do \
	  args="+test=$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr ',=' '._').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vrcc_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-18s %6.1f s  %s\n' "$$run" "$$(echo "$$end - $$start" | bc)" "$$(grep -E '^BENCH ' $$log | tail -1)"; \
	  if grep -E '^BENCH ' $$log | tail -n 1 | grep -q '^BENCH PASS$$' && ! grep -Eq 'BENCH FAIL|^ERROR|%Error' $$log; then :; else failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0 || { echo "sim: $$failed runs failed"; exit 1; }

# MUTANTS
# make sim-mutants builds each mutant of tb/bench_mutants.sh from a copy of the RTL in build/tb/mutants
# and runs the runs named for it. Every mutant must fail at least one of them.
BENCH_MUTANTS ?=

.PHONY: sim-mutants

sim-mutants: $(BENCH_FILES) $(BENCH_RTL)
	BENCH_RTL="$(BENCH_RTL)" BENCH_FILES="$(BENCH_FILES)" THREADS=$(or $(THREADS),4) BENCH_PERIOD=$(BENCH_PERIOD) \
	  tb/bench_mutants.sh $(BENCH_MUTANTS)
