# Build and checks of tx_ifft
# Every tool is named in tools/tools.mk; the layout stages come from flow/flow.mk and the
# testbench recipes from tb/bench.mk.

SHELL := /bin/bash

TOP            := tx_ifft
LANES          ?=
SDC_FUNC       := constraints/tx_ifft_func.sdc
SDC_SHIFT      := constraints/tx_ifft_shift.sdc
SDC_FILES      := $(SDC_FUNC) $(SDC_SHIFT) constraints/tx_ifft_common.sdc
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/tx_ifft.toml

.DEFAULT_GOAL  := synth

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tb/unit/periphery.mk
include tools/bench.mk
include checks/checks.mk
include checks/port_readings.mk
include checks/ingress_records.mk

# Placed design, as the layout stages leave it
PLACED_DEF     := $(LAYOUT_DIR)/6_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/6_place.v

.PHONY: synth synth-sizing equiv-synth equiv-place signoff-design signoff-early-synth \
        signoff-early ci FORCE

# Synthesis
synth: build/synth/$(TOP).v

build/synth/parameters: FORCE
	mkdir -p $(@D)
	echo "LANES=$(LANES)" | cmp -s - $@ || echo "LANES=$(LANES)" > $@

# Synthesis is redone when the content of its inputs changes, as the layout stages are.
build/synth/inputs: build/synth/parameters $(RTL_FILES) $(SDC_FILES) design.json $(SYNTH_SCRIPT) FORCE
	$(call record_content,$@,$(filter-out FORCE,$^))

build/synth/$(TOP).v: build/synth/inputs
	$(call synthesize,build/synth,$(LANES))

# Both lane counts side by side, for sizing
synth-sizing:
	$(call synthesize,build/synth/lanes3,3)
	$(call synthesize,build/synth/lanes4,4)

# Equivalence with the RTL
equiv-synth: build/synth/$(TOP).v
	$(call prove_equal,build/equiv/synth,build/synth/$(TOP).v,build/synth/stages,no)

equiv-place: $(LAYOUT_DIR)/6_place.odb
	$(call prove_equal,build/equiv/place,$(PLACED_NETLIST),build/synth/stages,yes)

# Sign-off
signoff-design:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff-design

signoff-early-synth: build/synth/$(TOP).v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/synth/$(TOP).v --out build/signoff-early-synth

signoff-early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early

# Continuous integration: each step stops the run when it fails
# The own checks that need no clock tree run here; the clock tree check runs with the layout.
CI_CHECKS := check-scan check-reset-x check-cell-mix check-throughput check-ingress-records \
             selftest-scan selftest-reset-x selftest-cell-mix selftest-throughput selftest-ingress-records

# The register port's unit test and the LENGTH_COUNT check take about a minute and a half
# together, the ingress, CRS mask and summation unit tests about a minute. Their runs on broken inputs, the unit test's faults (about six minutes) and the
# length check's self-test, are left to bench-unit-reg-port-faults and make signoff.
ci:
	python3 model/run_model.py selftest
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci
	$(MAKE) bench-unit-reg-port check-length-saturation unit-periphery
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv-place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan check-floorplan-test check-place-test
	$(MAKE) $(CI_CHECKS)

FORCE:
include integration/integration.mk
