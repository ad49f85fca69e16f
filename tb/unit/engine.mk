# Unit tests of the butterfly lane and the IFFT engine, run from the repository root

ENGINE_BUILD   := build/engine
ENGINE_VECTORS := $(ENGINE_BUILD)/vectors

# Registers start at random values; the data path has no reset and must not need one.
ENGINE_SEED    ?= 1
ENGINE_VERILATOR := verilator --binary --timing --x-initial unique --x-assign unique \
                    -Wno-fatal -Wno-lint -Wno-style -j 4
ENGINE_RUN_ARGS := +verilator+rand+reset+2 +verilator+seed+$(ENGINE_SEED)

.PHONY: unit-engine unit-butterfly_lane unit-ifft_engine unit-ifft_engine-faults engine-vectors

unit-engine: unit-butterfly_lane unit-ifft_engine unit-ifft_engine-faults

engine-vectors:
	python3 tb/unit/engine_vectors.py lane $(ENGINE_VECTORS)
	python3 tb/unit/engine_vectors.py engine $(ENGINE_VECTORS)

unit-butterfly_lane: engine-vectors
	$(ENGINE_VERILATOR) --top-module butterfly_lane_tb --Mdir $(ENGINE_BUILD)/lane -o lane_tb \
	  -f tb/unit/butterfly_lane.f
	$(ENGINE_BUILD)/lane/lane_tb $(ENGINE_RUN_ARGS) | tee $(ENGINE_BUILD)/lane.log
	grep -q "UNIT PASS" $(ENGINE_BUILD)/lane.log

# Both lane counts, the directed run and random runs
ENGINE_RANDOM_SEEDS ?= 1 2 3 4

unit-ifft_engine: engine-vectors
	for lanes in 4 3; do \
	  $(ENGINE_VERILATOR) -GLANES=$$lanes --top-module ifft_engine_tb --Mdir $(ENGINE_BUILD)/lanes$$lanes \
	    -o engine_tb -f tb/unit/ifft_engine.f || exit 1; \
	  $(ENGINE_BUILD)/lanes$$lanes/engine_tb $(ENGINE_RUN_ARGS) | tee $(ENGINE_BUILD)/lanes$$lanes.log; \
	  grep -q "UNIT PASS" $(ENGINE_BUILD)/lanes$$lanes.log || exit 1; \
	  $(ENGINE_BUILD)/lanes$$lanes/engine_tb $(ENGINE_RUN_ARGS) +test=absent > $(ENGINE_BUILD)/lanes$$lanes.absent.log 2>&1; \
	  grep -E "bursts|errors" $(ENGINE_BUILD)/lanes$$lanes.absent.log; \
	  grep -q "UNIT PASS" $(ENGINE_BUILD)/lanes$$lanes.absent.log || exit 1; \
	  for seed in $(ENGINE_RANDOM_SEEDS); do \
	    $(ENGINE_BUILD)/lanes$$lanes/engine_tb $(ENGINE_RUN_ARGS) +test=random +seed=$$seed \
	      > $(ENGINE_BUILD)/lanes$$lanes.random$$seed.log 2>&1; \
	    grep -E "bursts|errors" $(ENGINE_BUILD)/lanes$$lanes.random$$seed.log; \
	    grep -q "UNIT PASS" $(ENGINE_BUILD)/lanes$$lanes.random$$seed.log || exit 1; \
	  done; \
	done

# Each fault must stop the run at the named assertion.
unit-ifft_engine-faults: unit-ifft_engine
	for case in conflict:a_one_requester late_write:a_write_follows_read; do \
	  fault=$${case%%:*}; check=$${case##*:}; \
	  ! $(ENGINE_BUILD)/lanes4/engine_tb $(ENGINE_RUN_ARGS) +fault=$$fault > $(ENGINE_BUILD)/fault_$$fault.log 2>&1 \
	    || { echo "fault $$fault was not caught"; exit 1; }; \
	  grep -q "$$check" $(ENGINE_BUILD)/fault_$$fault.log || { echo "fault $$fault: no $$check"; exit 1; }; \
	  echo "fault $$fault caught by $$check"; \
	done
