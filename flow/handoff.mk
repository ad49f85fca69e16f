# Hand-off views of the routed tx_ifft, included by flow/flow.mk

# Hand-off views for the level above
# The timing models come from one session a corner, with constraints whose inputs have no
# driving cell, since a driver on the clock port would be counted into every arc. The copy
# also has no on-chip variation and no clock uncertainty: with them, the model took part of
# each into some arcs and not others, and came out up to 27 ps optimistic against the routed
# netlist at SS. The level above applies its own to the block's arcs.
HANDOFF_DIR ?= build/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,tx_ifft.gds tx_ifft.lef tx_ifft.v tx_ifft.spef tx_ifft.sdc \
  tx_ifft_ss.lib tx_ifft_ff.lib pin_order.txt)
HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$(notdir $(LAYOUT_SDC))

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/sdc/$(notdir $(LAYOUT_SDC)): $(LAYOUT_SDC) constraints/tx_ifft_common.sdc
	mkdir -p $(@D)
	sed '/^set_clock_uncertainty/d' $(LAYOUT_SDC) > $@
	sed '/^set_driving_cell/d; /^set_timing_derate/d' constraints/tx_ifft_common.sdc > $(@D)/tx_ifft_common.sdc

$(HANDOFF_DIR)/tx_ifft_ss.lib $(HANDOFF_DIR)/tx_ifft.lef $(HANDOFF_DIR)/tx_ifft.v &: flow/handoff.tcl \
    $(LAYOUT_DIR)/10_final.odb $(HANDOFF_DIR)/sdc/$(notdir $(LAYOUT_SDC))
	$(HANDOFF_ENV) HANDOFF_CORNER=slow $(PNR_EXE) -no_init -exit -log $(HANDOFF_DIR)/handoff_ss.log flow/handoff.tcl

$(HANDOFF_DIR)/tx_ifft_ff.lib: flow/handoff.tcl $(LAYOUT_DIR)/10_final.odb $(HANDOFF_DIR)/sdc/$(notdir $(LAYOUT_SDC))
	$(HANDOFF_ENV) HANDOFF_CORNER=fast $(PNR_EXE) -no_init -exit -log $(HANDOFF_DIR)/handoff_ff.log flow/handoff.tcl

$(HANDOFF_DIR)/tx_ifft.gds: $(LAYOUT_DIR)/10_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tx_ifft.spef $(HANDOFF_DIR)/tx_ifft.sdc: $(HANDOFF_DIR)/tx_ifft.%: $(LAYOUT_DIR)/10_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_DIR)/10_final.$* $@

$(HANDOFF_DIR)/pin_order.txt: flow/pin_order.txt
	mkdir -p $(@D)
	cp $< $@
