# Hand-off views of the routed tx_ifft, included by flow/flow.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 1
BOUNDARY_DIR = $(HANDOFF_DIR)/boundary
HANDOFF_CORNERS := slow typical fast

# $(call boundary_sdc,FOLDER,MODE,CORNER)
boundary_sdc = $(1)/tx_ifft_$(2)_$(if $(filter slow,$(3)),ss,$(if $(filter fast,$(3)),ff,tt)).sdc
BOUNDARY_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call boundary_sdc,$(HANDOFF_DIR),$(mode),$(corner))))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,tx_ifft.gds tx_ifft.lef tx_ifft.v tx_ifft.spef \
  tx_ifft_ss.lib tx_ifft_ff.lib tx_ifft_shift_ss.lib tx_ifft_shift_ff.lib tx_ifft_scan.txt pin_order.txt) \
  $(BOUNDARY_SDC_FILES)
HANDOFF_ENV = $(LAYOUT_ENV) LAYOUT_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TIMING=$(HANDOFF_TIMING)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# Boundary constraints, one file a mode and corner
# The timer writes the mode's constraints as it holds them on the routed block, and the mean
# clock arrival at the registers is taken at each corner without the mode's drivers. Each
# corner's boundary SDC counts every budget from its own mean, written out as a number.
$(BOUNDARY_DIR)/%_raw.sdc $(BOUNDARY_DIR)/%_ports.txt: flow/boundary_constraints.tcl $(LAYOUT_SETUP) \
    constraints/tx_ifft_%.sdc constraints/tx_ifft_common.sdc $(LAYOUT_DIR)/10_final.odb
	mkdir -p $(@D)
	$(HANDOFF_ENV) LAYOUT_SDC=constraints/tx_ifft_$*.sdc BOUNDARY_RAW=$(BOUNDARY_DIR)/$*_raw.sdc \
	  BOUNDARY_PORTS=$(BOUNDARY_DIR)/$*_ports.txt \
	  $(PNR_EXE) -no_init -exit -log $(BOUNDARY_DIR)/$*_raw.log flow/boundary_constraints.tcl > /dev/null

# $(call boundary_arrival_rule,MODE,CORNER)
define boundary_arrival_rule
$(BOUNDARY_DIR)/$(1)_arrival_$(2).txt: flow/boundary_arrival.tcl $(LAYOUT_SETUP) $(BOUNDARY_DIR)/$(1)_raw.sdc
	$(HANDOFF_ENV) HANDOFF_CORNER=$(2) BOUNDARY_RAW=$(BOUNDARY_DIR)/$(1)_raw.sdc BOUNDARY_ARRIVAL=$$@.part \
	  $(PNR_EXE) -no_init -exit -log $(BOUNDARY_DIR)/$(1)_arrival_$(2).log flow/boundary_arrival.tcl > /dev/null
	mv $$@.part $$@
endef
.PRECIOUS: $(BOUNDARY_DIR)/%_raw.sdc $(BOUNDARY_DIR)/%_ports.txt $(BOUNDARY_DIR)/%.txt

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call boundary_arrival_rule,$(mode),$(corner)))))

# A file that is not plain SDC stops here and never becomes a view.
# $(call boundary_sdc_rule,MODE,CORNER)
define boundary_sdc_rule
$(call boundary_sdc,$(HANDOFF_DIR),$(1),$(2)): flow/boundary_sdc.py checks/plain_sdc.py constraints/tx_ifft_$(1).sdc \
    constraints/tx_ifft_common.sdc $(BOUNDARY_DIR)/$(1)_raw.sdc $(BOUNDARY_DIR)/$(1)_ports.txt \
    $(BOUNDARY_DIR)/$(1)_arrival_$(2).txt
	python3 flow/boundary_sdc.py --mode $(1) --corner $(2) --source constraints/tx_ifft_$(1).sdc \
	  --raw $(BOUNDARY_DIR)/$(1)_raw.sdc --ports $(BOUNDARY_DIR)/$(1)_ports.txt \
	  --arrival $(BOUNDARY_DIR)/$(1)_arrival_$(2).txt --out $$@.part
	python3 checks/plain_sdc.py $$@.part
	mv $$@.part $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call boundary_sdc_rule,$(mode),$(corner)))))

# Timing models, one session a mode and corner, each from the boundary SDC of its corner
# With several corners in one session, the fast model took the slow corner's clock to output.
# $(call handoff_model,MODE,CORNER,LIBRARY)
define handoff_model
	$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(call boundary_sdc,$(HANDOFF_DIR),$(1),$(2)) \
	  HANDOFF_LIBRARY=$(3) $(PNR_EXE) -no_init -exit -log $(basename $(3)).log flow/handoff.tcl > /dev/null
endef

$(HANDOFF_DIR)/tx_ifft_ss.lib $(HANDOFF_DIR)/tx_ifft.lef $(HANDOFF_DIR)/tx_ifft.v &: flow/handoff.tcl $(HANDOFF_TIMING) \
    $(LAYOUT_DIR)/10_final.odb $(call boundary_sdc,$(HANDOFF_DIR),func,slow)
	$(call handoff_model,func,slow,$(HANDOFF_DIR)/tx_ifft_ss.lib)

$(HANDOFF_DIR)/tx_ifft_ff.lib: flow/handoff.tcl $(HANDOFF_TIMING) $(LAYOUT_DIR)/10_final.odb $(call boundary_sdc,$(HANDOFF_DIR),func,fast)
	$(call handoff_model,func,fast,$@)

$(HANDOFF_DIR)/tx_ifft_shift_ss.lib: flow/handoff.tcl $(HANDOFF_TIMING) $(LAYOUT_DIR)/10_final.odb $(call boundary_sdc,$(HANDOFF_DIR),shift,slow)
	$(call handoff_model,shift,slow,$@)

$(HANDOFF_DIR)/tx_ifft_shift_ff.lib: flow/handoff.tcl $(HANDOFF_TIMING) $(LAYOUT_DIR)/10_final.odb $(call boundary_sdc,$(HANDOFF_DIR),shift,fast)
	$(call handoff_model,shift,fast,$@)

# Scan chains of a stitched stage, traced in its database
SCAN_DESCRIPTION_DIR ?= build/scan

$(SCAN_DESCRIPTION_DIR)/%_scan.txt: flow/scan_description.tcl flow/scan_rules.tcl $(LAYOUT_SETUP) $(LAYOUT_DIR)/%.odb
	mkdir -p $(@D)
	$(LAYOUT_ENV) LAYOUT_THREADS=1 SCAN_STAGE=$* SCAN_DESCRIPTION=$@.part $(PNR_EXE) -no_init -exit \
	  -log $(SCAN_DESCRIPTION_DIR)/$*_scan.log flow/scan_description.tcl > /dev/null
	mv $@.part $@

$(HANDOFF_DIR)/tx_ifft_scan.txt: flow/scan_description.tcl flow/scan_rules.tcl $(LAYOUT_SETUP) $(LAYOUT_DIR)/10_final.odb
	mkdir -p $(@D)
	$(HANDOFF_ENV) SCAN_STAGE=10_final SCAN_DESCRIPTION=$@.part $(PNR_EXE) -no_init -exit \
	  -log $(HANDOFF_DIR)/tx_ifft_scan.log flow/scan_description.tcl > /dev/null
	mv $@.part $@

# Layout, parasitics and pins as built
$(HANDOFF_DIR)/tx_ifft.gds: $(LAYOUT_DIR)/10_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tx_ifft.spef: $(LAYOUT_DIR)/10_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_DIR)/10_final.spef $@

$(HANDOFF_DIR)/pin_order.txt: flow/handoff_pin_order.py flow/pin_order.txt $(LAYOUT_DIR)/10_final.odb
	mkdir -p $(@D)
	python3 flow/handoff_pin_order.py flow/pin_order.txt $(LAYOUT_DIR)/10_final.def $@
