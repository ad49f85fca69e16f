# Integration top of tx_ifft from its hand-off views, included by the Makefile

INTEGRATION_DIR ?= build/integration
INTEGRATION_HANDOFF ?= $(HANDOFF_DIR)
INTEGRATION_MODES := func shift
INTEGRATION_CORNERS := slow fast
INTEGRATION_TIMING = $(INTEGRATION_DIR)/timing
INTEGRATION_READ = integration/read_views.py integration/boundary_budgets.tcl
INTEGRATION_VIEWS = $(addprefix $(INTEGRATION_HANDOFF)/,tx_ifft.lef tx_ifft.v tx_ifft.gds tx_ifft.spef \
  tx_ifft_ss.lib tx_ifft_ff.lib tx_ifft_shift_ss.lib tx_ifft_shift_ff.lib) \
  $(foreach mode,$(INTEGRATION_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(call boundary_sdc,$(INTEGRATION_HANDOFF),$(mode),$(corner))))
STA_EXE ?= sta

.PHONY: integration integration-views integration-layout integration-supply integration-timing integration-gds \
  selftest-integration

integration: handoff $(INTEGRATION_DIR)/supply.log $(INTEGRATION_DIR)/integration_top.gds \
    $(INTEGRATION_DIR)/integration_top.png $(INTEGRATION_DIR)/integration_top_supply.png \
    $(foreach mode,$(INTEGRATION_MODES),$(foreach corner,$(INTEGRATION_CORNERS),\
      $(INTEGRATION_TIMING)/top_$(mode)_$(corner)_nominal.txt $(INTEGRATION_TIMING)/block_$(mode)_$(corner)_nominal.txt))
	python3 integration/compare.py $(INTEGRATION_DIR)/ports.json $(INTEGRATION_TIMING) $(INTEGRATION_DIR)/comparison.txt

# Views
integration-views: $(INTEGRATION_DIR)/ports.json

$(INTEGRATION_DIR)/ports.json $(INTEGRATION_DIR)/integration_top.v $(INTEGRATION_DIR)/cases_func.sdc \
    $(INTEGRATION_DIR)/cases_shift.sdc &: $(INTEGRATION_READ) $(INTEGRATION_VIEWS)
	@mkdir -p $(INTEGRATION_DIR)
	set -o pipefail; python3 integration/read_views.py $(INTEGRATION_HANDOFF) $(INTEGRATION_DIR) | tee $(INTEGRATION_DIR)/views.log

# Floorplan, placement, clock trees and routing
INTEGRATION_LAYOUT = $(addprefix $(INTEGRATION_DIR)/integration_top,.def _routed.v .spef)
integration-layout: $(INTEGRATION_LAYOUT)

$(INTEGRATION_LAYOUT) &: integration/layout.tcl integration/settings.tcl integration/top_func.sdc \
    integration/top_clocks.sdc $(INTEGRATION_DIR)/integration_top.v $(INTEGRATION_VIEWS)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE names no router"; exit 1; }
	HANDOFF_DIR=$(INTEGRATION_HANDOFF) INTEGRATION_DIR=$(INTEGRATION_DIR) INTEGRATION_SDC=integration/top_func.sdc \
	  $(PNR_EXE) -no_init -exit -log $(INTEGRATION_DIR)/layout.log integration/layout.tcl > /dev/null \
	  || { tail -20 $(INTEGRATION_DIR)/layout.log; exit 1; }
	grep -h "Outline:\|Registers:\|Supply\|PDN-0259\|CTS-0901\|violations\|RCX-" $(INTEGRATION_DIR)/layout.log

# Supply grid, from the routed DEF
# check_power_grid takes the block's supply pin as joined once any one of its shapes is, so every
# shape is also looked for under a strap of the top.
integration-supply: $(INTEGRATION_DIR)/supply.log

# $(call integration_supply,ABSTRACT FOLDER,LOG)
integration_supply = HANDOFF_DIR=$(1) INTEGRATION_DEF=$(INTEGRATION_DIR)/integration_top.def \
  $(PNR_EXE) -no_init -exit -log $(2) integration/supply_check.tcl

$(INTEGRATION_DIR)/supply.log: integration/supply_check.tcl integration/settings.tcl $(INTEGRATION_LAYOUT) \
    $(INTEGRATION_HANDOFF)/tx_ifft.lef
	$(call integration_supply,$(INTEGRATION_HANDOFF),$@.part) > /dev/null \
	  || { grep -h "SUPPLY FAIL\|PSM-00\|Error" $@.part; exit 1; }
	mv $@.part $@
	grep -h "Supply\|PSM-00\|SUPPLY" $@

# Timing at the block's pins, one session a view, mode and corner
# The top is timed with the block's model of the mode and corner, the block alone from its
# routed netlist and parasitics under the boundary SDC of the mode and corner, and then once
# more with the slews and loads that the top gives its pins.
integration-timing: $(foreach mode,$(INTEGRATION_MODES),$(foreach corner,$(INTEGRATION_CORNERS),\
  $(INTEGRATION_TIMING)/top_$(mode)_$(corner)_nominal.txt $(INTEGRATION_TIMING)/block_$(mode)_$(corner)_nominal.txt))

integration_model = $(INTEGRATION_HANDOFF)/tx_ifft_$(if $(filter shift,$(1)),shift_)$(if $(filter slow,$(2)),ss,ff).lib

# $(call integration_timing_rule,MODE,CORNER)
define integration_timing_rule
$(INTEGRATION_TIMING)/top_$(1)_$(2)_nominal.txt: integration/port_timing.tcl integration/settings.tcl \
    integration/top_$(1).sdc integration/top_clocks.sdc integration/variation.sdc $(INTEGRATION_DIR)/cases_$(1).sdc \
    $(INTEGRATION_LAYOUT) $(call integration_model,$(1),$(2))
	@mkdir -p $$(@D)
	INTEGRATION_VIEW=top INTEGRATION_MODE=$(1) INTEGRATION_CORNER=$(2) INTEGRATION_OUT=$(INTEGRATION_TIMING)/top_$(1)_$(2) \
	  INTEGRATION_NETLIST=$(INTEGRATION_DIR)/integration_top_routed.v INTEGRATION_SPEF=$(INTEGRATION_DIR)/integration_top.spef \
	  INTEGRATION_MODEL=$(call integration_model,$(1),$(2)) INTEGRATION_SDC=integration/top_$(1).sdc \
	  INTEGRATION_CASES=$(INTEGRATION_DIR)/cases_$(1).sdc \
	  $(STA_EXE) -no_init -no_splash -exit integration/port_timing.tcl > $(INTEGRATION_TIMING)/top_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(INTEGRATION_TIMING)/top_$(1)_$(2).log; exit 1; }

$(INTEGRATION_TIMING)/block_$(1)_$(2)_nominal.txt: integration/port_timing.tcl integration/settings.tcl \
    integration/variation.sdc $(call boundary_sdc,$(INTEGRATION_HANDOFF),$(1),$(2)) $(INTEGRATION_HANDOFF)/tx_ifft.v \
    $(INTEGRATION_HANDOFF)/tx_ifft.spef $(INTEGRATION_TIMING)/top_$(1)_$(2)_nominal.txt
	@mkdir -p $$(@D)
	INTEGRATION_VIEW=block INTEGRATION_MODE=$(1) INTEGRATION_CORNER=$(2) INTEGRATION_OUT=$(INTEGRATION_TIMING)/block_$(1)_$(2) \
	  HANDOFF_DIR=$(INTEGRATION_HANDOFF) INTEGRATION_BOUNDARY=$(call boundary_sdc,$(INTEGRATION_HANDOFF),$(1),$(2)) \
	  INTEGRATION_CONTEXT=$(INTEGRATION_TIMING)/top_$(1)_$(2)_context.sdc \
	  $(STA_EXE) -no_init -no_splash -exit integration/port_timing.tcl > $(INTEGRATION_TIMING)/block_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(INTEGRATION_TIMING)/block_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(INTEGRATION_MODES),$(foreach corner,$(INTEGRATION_CORNERS),\
  $(eval $(call integration_timing_rule,$(mode),$(corner)))))

# GDS, with the block's own GDS as the child cell tx_ifft
integration-gds: $(INTEGRATION_DIR)/integration_top.gds

# The reader takes a relative LEF path from the DEF's folder, so every path is given in full.
$(INTEGRATION_DIR)/integration_top.gds: integration/merge_gds.py $(INTEGRATION_LAYOUT) $(INTEGRATION_HANDOFF)/tx_ifft.gds
	$(PYTHON_EXE) integration/merge_gds.py --def $(INTEGRATION_DIR)/integration_top.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(abspath $(INTEGRATION_HANDOFF))/tx_ifft.lef \
	  --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds --block $(INTEGRATION_HANDOFF)/tx_ifft.gds --out $@

# Picture of the merged GDS, M2 to M7 and the die
$(INTEGRATION_DIR)/integration_top.png: integration/gds_image.py $(INTEGRATION_DIR)/integration_top.gds
	$(PYTHON_EXE) integration/gds_image.py --gds $(INTEGRATION_DIR)/integration_top.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --show 20/0 30/0 40/0 50/0 60/0 70/0 235/0 --out $@

# The block's south-west corner, M7 to M9 with their vias and the die: the top's M9 straps run
# from its M8 straps below the block onto the block's M9 pins.
$(INTEGRATION_DIR)/integration_top_supply.png: integration/gds_image.py $(INTEGRATION_DIR)/integration_top.gds
	$(PYTHON_EXE) integration/gds_image.py --gds $(INTEGRATION_DIR)/integration_top.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --show 70/0 75/0 80/0 85/0 90/0 235/0 \
	  --style 70/0=#3070ff,5 75/0=#ffffff,0 80/0=#ff4040,8 85/0=#ffffff,0 90/0=#e0b000,4 235/0=#40ff40,1 \
	  --box 0 0 53.3 30 --out $@

# Each check must fail on a broken input, with the message given
# $(call integration_must_fail,CASE,MESSAGE,COMMAND)
# VDD pin shapes of the block's abstract, which the supply check must name when one is moved
LEF_VDD_SHAPES = awk -v pins=VDD -f checks/lef_pin_shapes.awk

define integration_must_fail
	@if $(3) > $(INTEGRATION_DIR)/broken/$(1).log 2>&1; then echo "$(1): the check passed a broken input"; exit 1; fi
	@grep -q "$(2)" $(INTEGRATION_DIR)/broken/$(1).log || { echo "$(1): failed for another reason"; \
	  tail -5 $(INTEGRATION_DIR)/broken/$(1).log; exit 1; }
	@echo "$(1) fails, as it must: $$(grep -m 1 "$(2)" $(INTEGRATION_DIR)/broken/$(1).log)"
endef

# An abstract without the pin m_axis_tdata[0], a hand-off without the shift FF model, the GDS
# merged with that pin 10 um away from where the top was routed to it, the supply check given
# an abstract with one VDD pin shape 5 um off its strap, and the comparison fed the top at SS
# against the block at FF
selftest-integration: $(INTEGRATION_VIEWS) $(INTEGRATION_DIR)/ports.json $(INTEGRATION_LAYOUT) \
    $(INTEGRATION_TIMING)/top_func_slow_nominal.txt $(INTEGRATION_TIMING)/block_func_fast_nominal.txt
	@rm -rf $(INTEGRATION_DIR)/broken
	@mkdir -p $(INTEGRATION_DIR)/broken/pin $(INTEGRATION_DIR)/broken/view $(INTEGRATION_DIR)/broken/corner
	for view in $(INTEGRATION_VIEWS); do ln -s $(abspath $$view) $(INTEGRATION_DIR)/broken/pin/; \
	  ln -s $(abspath $$view) $(INTEGRATION_DIR)/broken/view/; done
	rm $(INTEGRATION_DIR)/broken/pin/tx_ifft.lef $(INTEGRATION_DIR)/broken/view/tx_ifft_shift_ff.lib
	sed '/^  PIN m_axis_tdata\[0\]$$/,/^  END m_axis_tdata\[0\]$$/d' $(INTEGRATION_HANDOFF)/tx_ifft.lef \
	  > $(INTEGRATION_DIR)/broken/pin/tx_ifft.lef
	for mode in $(INTEGRATION_MODES); do for corner in $(INTEGRATION_CORNERS); do for flavour in nominal derated matched; do \
	  ln -s $(abspath $(INTEGRATION_TIMING))/top_func_slow_$$flavour.txt \
	    $(INTEGRATION_DIR)/broken/corner/top_$${mode}_$${corner}_$$flavour.txt; \
	  ln -s $(abspath $(INTEGRATION_TIMING))/block_func_fast_$$flavour.txt \
	    $(INTEGRATION_DIR)/broken/corner/block_$${mode}_$${corner}_$$flavour.txt; \
	done; done; done
	$(call integration_must_fail,pin,VIEWS FAIL: tx_ifft.lef: port m_axis_tdata\[0\] of the netlist has no pin,\
	  python3 integration/read_views.py $(INTEGRATION_DIR)/broken/pin $(INTEGRATION_DIR)/broken/pin_out)
	$(call integration_must_fail,view,VIEWS FAIL: missing in .*tx_ifft_shift_ff.lib,\
	  python3 integration/read_views.py $(INTEGRATION_DIR)/broken/view $(INTEGRATION_DIR)/broken/view_out)
	awk '/^  PIN m_axis_tdata\[0\]$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 10; $$4 += 10; $$0 = "        " $$0} \
	  /^  END m_axis_tdata\[0\]$$/ {pin = 0} {print}' $(INTEGRATION_HANDOFF)/tx_ifft.lef > $(INTEGRATION_DIR)/broken/moved.lef
	$(call integration_must_fail,moved,GDS FAIL: no wire of the top reaches pin m_axis_tdata\[0\],\
	  $(PYTHON_EXE) integration/merge_gds.py --def $(INTEGRATION_DIR)/integration_top.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(abspath $(INTEGRATION_DIR))/broken/moved.lef \
	  --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds --block $(INTEGRATION_HANDOFF)/tx_ifft.gds \
	  --out $(INTEGRATION_DIR)/broken/moved.gds)
	@mkdir -p $(INTEGRATION_DIR)/broken/supply
	awk '/^  PIN VDD$$/ {pin = 1} pin && $$1 == "RECT" && !moved {$$2 += 5; $$4 += 5; $$0 = "        " $$0; moved = 1} \
	  /^  END VDD$$/ {pin = 0} {print}' $(INTEGRATION_HANDOFF)/tx_ifft.lef > $(INTEGRATION_DIR)/broken/supply/tx_ifft.lef
	@test "$$($(LEF_VDD_SHAPES) $(INTEGRATION_HANDOFF)/tx_ifft.lef)" -gt 0 || { echo "supply: the abstract has no VDD pin shape"; exit 1; }
	$(call integration_must_fail,supply,SUPPLY FAIL VDD: 1 of $$($(LEF_VDD_SHAPES) $(INTEGRATION_HANDOFF)/tx_ifft.lef) pin shapes of u_block under no strap,\
	  $(call integration_supply,$(INTEGRATION_DIR)/broken/supply,$(INTEGRATION_DIR)/broken/supply/supply.log))
	$(call integration_must_fail,corner,INTEGRATION FAIL .*: optimistic inside the block,\
	  python3 integration/compare.py $(INTEGRATION_DIR)/ports.json $(INTEGRATION_DIR)/broken/corner \
	  $(INTEGRATION_DIR)/broken/corner.txt)
