# Unit tests of the ingress, CRS mask, summation and egress, run from the repository root

PERIPHERY_BUILD := build/periphery

# Registers start at random values, since the benches also check that no control
# output is unknown after reset.
PERIPHERY_SEED  ?= 1
UNIT_VERILATOR  := verilator --binary --timing --x-initial unique --x-assign unique \
                   -Wno-fatal -Wno-lint -Wno-style -j 4

# name of the bench
define periphery_unit
	mkdir -p $(PERIPHERY_BUILD)/$(1)
	$(UNIT_VERILATOR) --top-module $(1)_tb --Mdir $(PERIPHERY_BUILD)/$(1)/obj -o $(1)_tb -f tb/unit/$(1).f
	cd $(PERIPHERY_BUILD)/$(1) && ./obj/$(1)_tb +verilator+rand+reset+2 +verilator+seed+$(PERIPHERY_SEED)
endef

.PHONY: unit-periphery unit-crs_mask unit-ingress unit-summation

unit-periphery: unit-crs_mask unit-ingress unit-summation

unit-crs_mask:
	mkdir -p $(PERIPHERY_BUILD)/crs_mask
	python3 tb/unit/crs_cases.py $(PERIPHERY_BUILD)/crs_mask/crs_cases.hex
	$(call periphery_unit,crs_mask)

unit-ingress:
	$(call periphery_unit,ingress)

unit-summation:
	mkdir -p $(PERIPHERY_BUILD)/summation
	python3 tb/unit/summation_cases.py $(PERIPHERY_BUILD)/summation/summation_cases.hex
	$(call periphery_unit,summation)
