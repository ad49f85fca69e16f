# The testbench in the four-state simulator, included by the Makefile after tb/bench.mk

BENCH_SIM_DIR   := build/bench/sim
BENCH_SIM_FLAGS := --timescale 1ns/1ps -Itb --top tx_ifft_tb --threads 4

.PHONY: bench-sim

# The simulator compiles and runs in one call and exits 1 on an error or a failed assertion.
bench-sim: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDE) tb/tx_ifft_tb.sv $(BENCH_MODELS)
	mkdir -p $(BENCH_SIM_DIR)/logs
	status=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_SIM_DIR)/logs/$$test-$$seed.log; \
	  $(SIM) sim $(BENCH_SIM_FLAGS) --seed $$seed $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_ifft_tb.sv \
	    +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1); \
	  printf '%-22s exit %d  %s\n' "$$test-$$seed" "$$code" "$$verdict"; \
	  [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
