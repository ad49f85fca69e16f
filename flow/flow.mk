# Layout stages of tx_ifft, from the synthesized netlist to the GDS and the hand-off views
# The router's command comes from PNR_EXE, pictures from OpenROAD itself and the GDS from KLayout.

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/tx_ifft.v
LAYOUT_SDC ?= constraints/tx_ifft_func.sdc
LAYOUT_THREADS ?= $(or $(THREADS),8)
OPENROAD_EXE ?= openroad

LAYOUT_SETTINGS ?=
LAYOUT_ESTIMATES ?=
LAYOUT_SETUP = flow/setup.tcl flow/settings.tcl $(LAYOUT_SETTINGS) $(LAYOUT_ESTIMATES)
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_ESTIMATES=$(LAYOUT_ESTIMATES)

# $(call layout_stage,SCRIPT,STAGE)
define layout_stage
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE names no router"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_EXE) -no_init -exit -log $(LAYOUT_DIR)/$(2).log flow/$(1).tcl
endef

.PHONY: floorplan pdn scan place route-estimate ir-estimate ir-final check-floorplan check-floorplan-test check-place-test

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan: $(LAYOUT_DIR)/5_stitch.odb
place: $(LAYOUT_DIR)/6_place.checked $(LAYOUT_DIR)/place.png

flow/pin_order.txt: flow/pin_order.py rtl/tx_ifft.sv
	python3 flow/pin_order.py

# Each stage depends on a record of its inputs' content, which is rewritten only when that
# content changes: a new date alone, as after a checkout, redoes nothing, and a stage whose
# output is unchanged leaves the stages behind it alone. A stage's database counts by its DEF,
# which the stage writes beside it.
# $(call layout_stage_rule,STAGE,SCRIPT,INPUTS)
define layout_stage_rule
$(LAYOUT_DIR)/$(1).inputs: flow/$(2).tcl $(LAYOUT_SETUP) $(LAYOUT_CONSTRAINTS) $(3) FORCE
	$$(call record_content,$$@,$$(filter-out FORCE,$$^))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	$$(call layout_stage,$(2),$(1))
endef

# $(call record_content,RECORD,FILES)
define record_content
	@mkdir -p $(dir $(1))
	@sha256sum $(patsubst %.odb,%.def,$(2)) | cmp -s - $(1) || sha256sum $(patsubst %.odb,%.def,$(2)) > $(1)
endef

LAYOUT_CONSTRAINTS = $(LAYOUT_SDC) $(dir $(LAYOUT_SDC))tx_ifft_common.sdc

$(eval $(call layout_stage_rule,1_floorplan,floorplan,flow/pin_order.txt $(LAYOUT_NETLIST)))
$(eval $(call layout_stage_rule,2_pdn,pdn,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage_rule,3_scan,scan_swap,$(LAYOUT_DIR)/2_pdn.odb))
$(eval $(call layout_stage_rule,4_global_place,global_place,$(LAYOUT_DIR)/3_scan.odb))
$(eval $(call layout_stage_rule,5_stitch,scan_stitch,flow/scan_rules.tcl $(LAYOUT_DIR)/4_global_place.odb))
$(eval $(call layout_stage_rule,6_place,place,flow/spare_cells.tcl $(LAYOUT_DIR)/5_stitch.odb))

# Placement checks
# Constraints that match nothing, unconstrained endpoints, illegal macros and unconnected
# supplies stop the flow here.
$(LAYOUT_DIR)/6_place.checked: flow/check_place.tcl $(LAYOUT_DIR)/6_place.odb
	CHECK_DEF=$(LAYOUT_DIR)/6_place.def $(LAYOUT_ENV) $(PNR_EXE) -no_init -exit \
	  -log $(LAYOUT_DIR)/6_place_checks.log flow/check_place.tcl
	touch $@

$(LAYOUT_DIR)/place.png: flow/image.tcl $(LAYOUT_DIR)/6_place.odb
	IMAGE_DEF=$(LAYOUT_DIR)/6_place.def IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -no_init -no_splash -exit flow/image.tcl

# Congestion of the placed design by a global route
route-estimate: $(LAYOUT_DIR)/6_place.odb
	$(call layout_stage,route_estimate,6_place_route_estimate)

# Static drop of the grid at a flat activity
ir-estimate: export IR_STAGE = 6_place
ir-estimate: $(LAYOUT_DIR)/6_place.odb
	$(call layout_stage,ir_estimate,6_place_ir_estimate)

ir-final: export IR_STAGE = 10_final
ir-final: $(LAYOUT_DIR)/10_final.odb
	$(call layout_stage,ir_estimate,10_final_ir_estimate)

# Floorplan and scan targets
check-floorplan: $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_DIR)/6_place.odb
	CHECK_STAGE=start CHECK_DEF=$(LAYOUT_DIR)/3_scan.def $(PNR_EXE) -no_init -exit flow/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/6_place.def $(PNR_EXE) -no_init -exit flow/check_floorplan.tcl

# Each check is fed a layout or setting broken in one way and must fail on it with the message given.
# $(call expect_failure,CHECK SCRIPT,CASE,MESSAGE,ENVIRONMENT)
define expect_failure
	@if $(4) $(PNR_EXE) -no_init -exit flow/$(1) > $(LAYOUT_DIR)/broken/$(2).log 2>&1; then \
	  echo "$(1) passed $(2), which is broken"; exit 1; fi
	@grep -q "FAIL $(3)" $(LAYOUT_DIR)/broken/$(2).log || { echo "$(1) failed $(2) for another reason"; exit 1; }
	@echo "$(1) fails $(2), as it should"
endef

check-floorplan-test: $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_DIR)/6_place.odb
	@mkdir -p $(LAYOUT_DIR)/broken
	sed -E 's/^(    - u_bank1\.u_macro .*\) )N( \+ HALO)/\1FS\2/' $(LAYOUT_DIR)/6_place.def > $(LAYOUT_DIR)/broken/orientation.def
	sed -E '/^    - m_axis_tdata\[0\] /,/FIXED/s/FIXED \( [0-9]+ /FIXED ( 260000 /' $(LAYOUT_DIR)/6_place.def > $(LAYOUT_DIR)/broken/pin_order.def
	sed -E 's/^(    - u_bank0\.u_macro .*) \+ HALO [0-9 ]+;/\1 ;/' $(LAYOUT_DIR)/6_place.def > $(LAYOUT_DIR)/broken/halo.def
	sed -E '0,/ \( [^()]* SI \)/s/ \( [^()]* SI \)//' $(LAYOUT_DIR)/6_place.def > $(LAYOUT_DIR)/broken/chain.def
	printf 'source flow/settings.tcl\nset start_utilization_max 0.40\n' > $(LAYOUT_DIR)/broken/utilization.tcl
	printf 'source flow/settings.tcl\nset signal_layers M2-M8\n' > $(LAYOUT_DIR)/broken/layers.tcl
	$(call expect_failure,check_floorplan.tcl,orientation,macros: u_bank1 stands in MX,CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/broken/orientation.def)
	$(call expect_failure,check_floorplan.tcl,pin_order,pins: m_axis_tdata\[1\] is out of,CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/broken/pin_order.def)
	$(call expect_failure,check_floorplan.tcl,halo,keep-outs: u_bank0 has no halo,CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/broken/halo.def)
	$(call expect_failure,check_floorplan.tcl,chain,scan: chain,CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/broken/chain.def)
	$(call expect_failure,check_floorplan.tcl,utilization,utilization:,CHECK_STAGE=start CHECK_DEF=$(LAYOUT_DIR)/3_scan.def CHECK_SETTINGS=$(LAYOUT_DIR)/broken/utilization.tcl)
	$(call expect_failure,check_floorplan.tcl,layers,routing layers: signal_layers,CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/6_place.def CHECK_SETTINGS=$(LAYOUT_DIR)/broken/layers.tcl)

check-place-test: $(LAYOUT_DIR)/6_place.odb
	@mkdir -p $(LAYOUT_DIR)/broken/unmatched $(LAYOUT_DIR)/broken/unconstrained
	cp constraints/*.sdc $(LAYOUT_DIR)/broken/unmatched
	echo 'set_false_path -to [get_pins no_such_cell/D]' >> $(LAYOUT_DIR)/broken/unmatched/$(notdir $(LAYOUT_SDC))
	cp constraints/*.sdc $(LAYOUT_DIR)/broken/unconstrained
	echo 'set_false_path -to [get_ports m_axis_tlast]' >> $(LAYOUT_DIR)/broken/unconstrained/$(notdir $(LAYOUT_SDC))
	sed -E 's/^(    - u_bank1\.u_macro \S+ \+ FIXED \( )[0-9]+/\10/' $(LAYOUT_DIR)/6_place.def > $(LAYOUT_DIR)/broken/macro.def
	sed -E 's/ \( \* VSS \)//' $(LAYOUT_DIR)/6_place.def > $(LAYOUT_DIR)/broken/supply.def
	perl -pe 's/scan_in\[([01])\]( \)| \+ NET)/"scan_in[" . (1 - $$1) . "]$$2"/e' $(LAYOUT_DIR)/6_place.def > $(LAYOUT_DIR)/broken/scan_clock.def
	$(call expect_failure,check_place.tcl,unmatched,constraints:,$(LAYOUT_ENV) LAYOUT_SDC=$(LAYOUT_DIR)/broken/unmatched/$(notdir $(LAYOUT_SDC)) CHECK_DEF=$(LAYOUT_DIR)/6_place.def)
	$(call expect_failure,check_place.tcl,unconstrained,unconstrained endpoint: m_axis_tlast,$(LAYOUT_ENV) LAYOUT_SDC=$(LAYOUT_DIR)/broken/unconstrained/$(notdir $(LAYOUT_SDC)) CHECK_DEF=$(LAYOUT_DIR)/6_place.def)
	$(call expect_failure,check_place.tcl,macro,macro u_bank1,$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/broken/macro.def)
	$(call expect_failure,check_place.tcl,supply,supply:,$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/broken/supply.def)
	$(call expect_failure,check_place.tcl,scan_clock,constraints: Error: .* scan port scan_in\[1\] reaches a flop on reg_clk,$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/broken/scan_clock.def)

# Layout stages behind placement: clock trees, global and detailed route, fill and the GDS
.PHONY: cts global-route route eco finish gds

cts: $(LAYOUT_DIR)/7_cts.odb
global-route: $(LAYOUT_DIR)/8_global_route.odb
route: $(LAYOUT_DIR)/9_route.odb
eco: $(LAYOUT_DIR)/9_eco.odb
finish: $(LAYOUT_DIR)/10_final.odb $(LAYOUT_DIR)/final.png
gds: $(LAYOUT_DIR)/10_final.gds

$(eval $(call layout_stage_rule,7_cts,cts,flow/scan_rules.tcl flow/scan_reorder.tcl $(LAYOUT_DIR)/6_place.odb))
$(eval $(call layout_stage_rule,8_global_route,global_route,$(LAYOUT_DIR)/7_cts.odb))
$(eval $(call layout_stage_rule,9_route,route,$(LAYOUT_DIR)/8_global_route.odb))
$(eval $(call layout_stage_rule,9_eco,eco,$(LAYOUT_DIR)/9_route.odb))
$(eval $(call layout_stage_rule,10_final,finish,$(LAYOUT_DIR)/9_eco.odb))

# Hold buffers by the class of their endpoint, behind the clock tree and the global route, and
# the macros' clock arrival against the registers' at FF, which sets their inputs' hold padding
.PHONY: report-hold-buffers
report-hold-buffers: $(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/8_global_route.odb
	for stage in 7_cts 8_global_route; do \
	  $(LAYOUT_ENV) REPORT_STAGE=$$stage REPORT_FILE=$(LAYOUT_DIR)/$${stage}_hold_buffers.txt \
	    $(PNR_EXE) -no_init -exit -log $(LAYOUT_DIR)/$${stage}_hold_buffers.log flow/report_hold_buffers.tcl || exit 1; \
	done
	$(LAYOUT_ENV) REPORT_STAGE=8_global_route REPORT_CORNER=fast REPORT_FILE=$(LAYOUT_DIR)/8_global_route_macro_clocks.txt \
	  $(PNR_EXE) -no_init -exit -log $(LAYOUT_DIR)/8_global_route_macro_clocks.log flow/report_macro_clocks.tcl

$(LAYOUT_DIR)/final.png: flow/image.tcl $(LAYOUT_DIR)/10_final.odb
	IMAGE_DEF=$(LAYOUT_DIR)/10_final.def IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -no_init -no_splash -exit flow/image.tcl

# GDS
# KLayout streams the final DEF with the platform's layer map and merges the cells' own
# layouts, which stay instances. The memories have no layout and stay black boxes.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
GDS_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
GDS_CELLS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_DIR)/10_final.gds.inputs: flow/gds.py $(LAYOUT_DIR)/10_final.odb FORCE
	$(call record_content,$@,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/10_final.gds: $(LAYOUT_DIR)/10_final.gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/10_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $@

include flow/handoff.mk

.PHONY: signoff
# Whole sign-off of the routed layout, rebuilt from the netlist up as needed, then the
# own checks on the routed netlist and layout. SIGNOFF_FLAGS=--release applies the release bars.
# The checks run even when sign-off fails, and the target fails if either does.
ROUTED_CHECKS = CHECK_SCAN_NETLIST=$(LAYOUT_DIR)/10_final.v \
  CHECK_LAYOUTS="$(LAYOUT_DIR)/3_scan.def $(LAYOUT_DIR)/6_place.def $(LAYOUT_DIR)/10_final.def"

signoff: $(LAYOUT_DIR)/10_final.gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff-full || status=1; \
	$(MAKE) checks checks-selftest $(ROUTED_CHECKS) || status=1; \
	exit $$status

include flow/reports.mk
