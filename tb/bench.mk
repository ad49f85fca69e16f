# Testbench builds and runs, included by the Makefile

BENCH_DIR     := build/bench
BENCH_FILES   := tb/reg_master.sv tb/deframer_driver.sv tb/dfe_monitor.sv tb/tx_ifft_bench.sv
BENCH_INCLUDE := tb/tx_ifft_runs.svh
BENCH_MODELS  := sim/models/fakeram_256x128.v sim/models/fakeram7_256x256.v \
                 tb/unit/ICGx1_ASAP7_75t_L.sv
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PERIOD  := 0.889
VERILATOR     ?= verilator
BENCH_VFLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb -j 4

# Runs as test:seed, the same list as the bench's plusargs in design.json
BENCH_RUNS    := workload:1 crs:1 absent:1 frames:1 backpressure:1 backpressure:2 stalls:1 errors:1 \
                 resets:1 twiddle:1 disable:1 saturation:1

.PHONY: bench bench-lanes3 bench-unit bench-unit-kit bench-unit-reg-port bench-unit-reg-port-faults \
        bench-negative cases

# Each run's log ends in BENCH PASS; every run is timed
define bench_runs
	mkdir -p $(1)/logs
	status=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(1)/logs/$$test-$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(2) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1); \
	  printf '%-22s %6.2f s  %s\n' "$$test-$$seed" "$$seconds" "$$verdict"; \
	  grep '^FIGURE ' $$log | sed 's/^/                       /'; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

# The bench as sign-off builds it, at the RTL's default lane count
$(BENCH_DIR)/default/Vtx_ifft_tb: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDE) tb/tx_ifft_tb.sv $(BENCH_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VFLAGS) --top-module tx_ifft_tb -Mdir $(@D) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_ifft_tb.sv

bench: $(BENCH_DIR)/default/Vtx_ifft_tb
	$(call bench_runs,$(BENCH_DIR)/default,$<)

# The other lane count, through its own top
$(BENCH_DIR)/lanes3/Vtx_ifft_tb_lanes3: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDE) tb/tx_ifft_tb_lanes3.sv $(BENCH_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VFLAGS) --top-module tx_ifft_tb_lanes3 -Mdir $(@D) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_ifft_tb_lanes3.sv

bench-lanes3: $(BENCH_DIR)/lanes3/Vtx_ifft_tb_lanes3
	$(call bench_runs,$(BENCH_DIR)/lanes3,$<)

# Each check of the bench fails on one flipped bit of a copy of the cases:
# name, case file, entry, bit, run, and the message the run must print
BENCH_NEGATIVE := \
  sample:window15.bursts.hex:100:3:workload:sample \
  last:window15.bursts.hex:275:256:workload:has.last \
  stream:window15.bursts.hex:0:257:workload:has.stream \
  element:groups15.packets.hex:1:272:workload:sample \
  streams:streams_mixed.hex:0:1:workload:sample \
  counts:errors_counts.hex:2:0:errors:COUNT.reads \
  tolerant:window15.bursts.hex:20:0:resets:before.the.stop.differs

bench-negative: $(BENCH_DIR)/default/Vtx_ifft_tb
	status=0; \
	for item in $(BENCH_NEGATIVE); do \
	  set -- $$(echo $$item | tr : ' '); name=$$1; file=$$2; entry=$$3; bit=$$4; test=$$5; message=$$6; \
	  folder=$(BENCH_DIR)/negative/$$name; \
	  rm -rf $$folder; mkdir -p $$folder/tests; cp -r tests/cases $$folder/tests/; \
	  python3 tb/flip_bit.py $$folder/tests/cases/$$file $$entry $$bit > /dev/null; \
	  (cd $$folder && $(abspath $<) +test=$$test +seed=1 > run.log 2>&1); \
	  if grep -q 'BENCH FAIL' $$folder/run.log && grep -Eq "$$message" $$folder/run.log; then \
	    printf '%-10s fails as it must: %s\n' $$name "$$(grep -m 1 'BENCH FAIL' $$folder/run.log)"; \
	  else \
	    printf '%-10s NOT CAUGHT\n' $$name; status=1; \
	  fi; \
	done; \
	exit $$status

# Macro models: a write replaces the word through each wrapper
bench-unit:
	mkdir -p $(BENCH_DIR)/unit
	$(VERILATOR) $(BENCH_VFLAGS) --top-module ram_tb -Mdir $(BENCH_DIR)/unit \
	  tb/unit/ram_tb.sv rtl/ram_256x128.sv rtl/ram_256x256.sv \
	  sim/models/fakeram_256x128.v sim/models/fakeram7_256x256.v
	$(BENCH_DIR)/unit/Vram_tb | tee $(BENCH_DIR)/unit/ram_tb.log
	grep -v '^- ' $(BENCH_DIR)/unit/ram_tb.log | tail -n 1 | grep -qx 'BENCH PASS'

# The same check on the kit's models, which OR each write into the old word; it must fail
bench-unit-kit:
	mkdir -p $(BENCH_DIR)/unit-kit
	$(VERILATOR) $(BENCH_VFLAGS) --top-module ram_tb -Mdir $(BENCH_DIR)/unit-kit \
	  tb/unit/ram_tb.sv rtl/ram_256x128.sv rtl/ram_256x256.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v
	$(BENCH_DIR)/unit-kit/Vram_tb | tee $(BENCH_DIR)/unit-kit/ram_tb.log
	grep -q 'BENCH FAIL' $(BENCH_DIR)/unit-kit/ram_tb.log

# Register port and its core-side crossings, on three seeds of the clocks' phase
REG_PORT_DIR   := $(BENCH_DIR)/reg_port
REG_PORT_SEEDS := 1 2 3

bench-unit-reg-port:
	mkdir -p $(REG_PORT_DIR)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module reg_port_tb -Mdir $(REG_PORT_DIR)/obj -f tb/unit/reg_port.f > $(REG_PORT_DIR)/build.log 2>&1 \
	  || { tail -20 $(REG_PORT_DIR)/build.log; exit 1; }
	status=0; \
	for seed in $(REG_PORT_SEEDS); do \
	  log=$(REG_PORT_DIR)/seed$$seed.log; \
	  $(REG_PORT_DIR)/obj/Vreg_port_tb +seed=$$seed > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf 'seed %s  %s  %s\n' $$seed "$$(grep -m 1 ' checks, ' $$log)" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || { status=1; grep -m 5 '^MISS' $$log; }; \
	done; \
	exit $$status

# Each seeded fault of the register port must fail the unit test on every seed
bench-unit-reg-port-faults:
	python3 tb/unit/reg_port_faults.py

# Case files from the reference model
cases:
	python3 tests/make_cases.py
