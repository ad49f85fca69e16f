# Release 2.1: the register map change as a metal-only ECO on release 2.0's routed layout
# The RTL and bench changes stand as patches, applied to a copy under ECO_DIR, so that the
# frozen sources still rebuild release 2.0. The change of the layout stands in eco/settings.tcl.

ECO_DIR            := build/eco
ECO_LAYOUT         := $(ECO_DIR)/layout
ECO_SOURCE         := $(ECO_DIR)/source
ECO_PATCHES        := eco/rtl.patch
ECO_DESIGN         := $(ECO_DIR)/design.json
ECO_SIGNOFF_CONFIG := signoff/tx_ifft_eco.toml
ECO_RTL_FILES       = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-source eco-synth

# Patched copy of the RTL, bench and model
eco-source: $(ECO_DESIGN)

$(ECO_DIR)/source.inputs: eco/source.py $(ECO_PATCHES) design.json $(RTL_FILES) \
    $(shell find tb model -type f -not -name '*.pyc') FORCE
	$(call record_content,$@,$(filter-out FORCE,$^))

$(ECO_DESIGN): $(ECO_DIR)/source.inputs
	python3 eco/source.py --out $(ECO_SOURCE) --design $@ $(ECO_PATCHES)

# Synthesis of the patched RTL, with the frozen design's script and constraints
eco-synth: $(ECO_DIR)/synth/$(TOP).v

$(ECO_DIR)/synth/inputs: $(ECO_DESIGN) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	$(call record_content,$@,$(ECO_RTL_FILES) $(filter-out FORCE,$^))

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs
	$(call synthesize,$(ECO_DIR)/synth,,$(ECO_RTL_FILES))

# Start database
# The ECO patches only the layout whose final DEF has this sha256, so a rebuilt layout that
# came out different stops it before anything is patched.
ECO_START_DEF    := $(LAYOUT_DIR)/10_final.def
ECO_START_SHA256 := 00f805cecf8b7817d5bf426ea2b802ecabb2aabb6a5920f03be6cea2ba679e20
ECO_START_DB      = $(ECO_START_DEF:.def=.odb)

# Derivation of the patch: the changed registers and their terms on existing nets, and the
# spare-gate list checked against the resynthesized patched RTL on three draws and with the
# register port held in a read, where the read-data terms are exercised most
ECO_DERIVE       = python3 eco/derive.py --routed $(ECO_START_DEF:.def=.v) --resynthesized $(ECO_DIR)/synth/$(TOP).v \
  --bus reg_addr=0,4,8,12,16,20,32,64 --ignore 'scan_out*'
ECO_DERIVE_READ := --hold 'u_reg_port.state*=0' --hold reg_req=1 --hold reg_we=0 --hold 'u_reg_clk_reset_sync.stage*=1'

.PHONY: eco-derive check-eco-patch selftest-eco-patch

eco-derive: $(ECO_LAYOUT)/start.checked $(ECO_DIR)/synth/$(TOP).v
	$(ECO_DERIVE) $(ECO_DERIVE_READ) --scope u_reg_port

check-eco-patch: eco/settings.tcl $(ECO_LAYOUT)/start.checked $(ECO_DIR)/synth/$(TOP).v
	set -o pipefail; for seed in 1 2 3; do $(ECO_DERIVE) --patch $(ECO_PATCH_SETTINGS) --seed $$seed | tail -1 || exit 1; done
	set -o pipefail; $(ECO_DERIVE) $(ECO_DERIVE_READ) --patch $(ECO_PATCH_SETTINGS) | tail -1

# The INFO term of bit 5 on a constant 1 in place of the read
ECO_PATCH_SETTINGS ?= eco/settings.tcl
selftest-eco-patch: eco/settings.tcl $(ECO_LAYOUT)/start.checked $(ECO_DIR)/synth/$(TOP).v
	@mkdir -p $(ECO_DIR)/selftest
	sed 's/A2 u_reg_port._0189_/A2 eco_high/' eco/settings.tcl > $(ECO_DIR)/selftest/settings.tcl
	@cmp -s eco/settings.tcl $(ECO_DIR)/selftest/settings.tcl && { echo "selftest-eco-patch: the settings were not broken"; exit 1; } || true
	@if $(MAKE) --no-print-directory check-eco-patch ECO_PATCH_SETTINGS=$(ECO_DIR)/selftest/settings.tcl > $(ECO_DIR)/selftest/patch.log 2>&1; then \
	  echo "check-eco-patch passed a patch whose bit 5 ignores the read"; exit 1; fi
	@grep -q "eco derive: FAIL the patched netlist differs" $(ECO_DIR)/selftest/patch.log \
	  || { echo "check-eco-patch failed for another reason"; tail -5 $(ECO_DIR)/selftest/patch.log; exit 1; }
	@echo "check-eco-patch fails on the broken patch, as it must: $$(grep -m 1 'eco derive: FAIL' $(ECO_DIR)/selftest/patch.log)"

ECO_SETUP := eco/settings.tcl $(LAYOUT_SETUP) $(LAYOUT_CONSTRAINTS)
ECO_ENV    = $(LAYOUT_ENV) LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(ECO_START_DB) \
  ECO_NETS=$(ECO_LAYOUT)/11_changed_nets.txt ECO_PATCHED=$(ECO_LAYOUT)/11_patch

.PHONY: eco-start eco-start-sha256 eco-patch eco-route eco-layout

eco-start: $(ECO_LAYOUT)/start.checked
eco-patch: $(ECO_LAYOUT)/11_patch.odb

# The setting is checked before the start database is built.
eco-start-sha256:
	@test -n "$(ECO_START_SHA256)" || { echo "eco-start: FAIL ECO_START_SHA256 is empty;" \
	  "set it in eco/eco.mk to the sha256 of $(ECO_START_DEF), the layout that the ECO changes"; exit 1; }

# The record changes only with the start, so the stages behind it stay as they are.
$(ECO_LAYOUT)/start.checked: eco-start-sha256 $(ECO_START_DB)
	@mkdir -p $(@D)
	@echo "$(ECO_START_SHA256)  $(ECO_START_DEF)" | sha256sum --check --strict --quiet \
	  || { echo "eco-start: FAIL $(ECO_START_DEF) does not have the sha256 in ECO_START_SHA256 ($(ECO_START_SHA256))"; exit 1; }
	@echo "$(ECO_START_SHA256)  $(ECO_START_DEF)" | cmp -s - $@ || echo "$(ECO_START_SHA256)  $(ECO_START_DEF)" > $@
	@echo "eco-start: $(ECO_START_DEF) matches ECO_START_SHA256"

$(ECO_LAYOUT)/11_patch.inputs: eco/patch.tcl $(ECO_SETUP) $(ECO_LAYOUT)/start.checked FORCE
	$(call record_content,$@,$(filter-out FORCE,$^))

$(ECO_LAYOUT)/11_patch.odb: $(ECO_LAYOUT)/11_patch.inputs
	$(ECO_ENV) $(PNR_EXE) -no_init -exit -log $(ECO_LAYOUT)/11_patch.log eco/patch.tcl > /dev/null

# The branches that served lost pins are cut from the patched DEF; everything else stays.
$(ECO_LAYOUT)/11_patch_cut.def: eco/prune.py $(ECO_LAYOUT)/11_patch.odb
	python3 eco/prune.py --def $(ECO_LAYOUT)/11_patch.def --changes $(ECO_LAYOUT)/11_patch_changes.txt --out $@

eco-route: $(ECO_LAYOUT)/11_route.def

$(ECO_LAYOUT)/11_route.inputs: eco/route.tcl $(ECO_SETUP) $(ECO_LAYOUT)/11_patch_cut.def FORCE
	$(call record_content,$@,$(filter-out FORCE,$^))

$(ECO_LAYOUT)/11_route.def: $(ECO_LAYOUT)/11_route.inputs
	$(ECO_ENV) $(PNR_EXE) -no_init -exit -log $(ECO_LAYOUT)/11_route.log eco/route.tcl > /dev/null

# Final layout, under the flow's names
eco-layout: $(ECO_LAYOUT)/10_final.gds $(ECO_LAYOUT)/final.png

$(ECO_LAYOUT)/10_final.def: eco/splice.py eco/prune.py $(ECO_LAYOUT)/11_route.def
	python3 eco/splice.py --patched $(ECO_LAYOUT)/11_patch_cut.def --routed $(ECO_LAYOUT)/11_route.def \
	  --nets $(ECO_LAYOUT)/11_route_nets.txt --out $@

$(ECO_LAYOUT)/10_final.odb: eco/finish.tcl $(ECO_SETUP) $(ECO_LAYOUT)/10_final.def
	$(ECO_ENV) $(PNR_EXE) -no_init -exit -log $(ECO_LAYOUT)/10_final.log eco/finish.tcl > /dev/null

$(ECO_LAYOUT)/10_final.gds: flow/gds.py $(ECO_LAYOUT)/10_final.odb
	$(PYTHON_EXE) flow/gds.py --def $(ECO_LAYOUT)/10_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $@

$(ECO_LAYOUT)/final.png: flow/image.tcl $(ECO_LAYOUT)/10_final.odb
	IMAGE_DEF=$(ECO_LAYOUT)/10_final.def IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -no_init -no_splash -exit flow/image.tcl

# Equivalence of the ECO's routed netlist with the patched RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_LAYOUT)/10_final.odb $(ECO_DIR)/synth/$(TOP).v
	$(call prove_equal,$(ECO_DIR)/equiv,$(ECO_LAYOUT)/10_final.v,$(ECO_DIR)/synth/stages,yes,$(ECO_RTL_FILES))

# Wire shapes that the ECO changed, layer by layer
.PHONY: eco-masks
eco-masks: $(ECO_LAYOUT)/masks.txt

$(ECO_LAYOUT)/masks.txt: eco/wire_shapes.tcl eco/masks.py $(ECO_LAYOUT)/start.checked $(ECO_LAYOUT)/10_final.odb
	SHAPES_DB=$(ECO_START_DB) SHAPES_OUT=$(ECO_LAYOUT)/shapes_start.txt $(PNR_EXE) -no_init -exit eco/wire_shapes.tcl > /dev/null
	SHAPES_DB=$(ECO_LAYOUT)/10_final.odb SHAPES_OUT=$(ECO_LAYOUT)/shapes_eco.txt $(PNR_EXE) -no_init -exit eco/wire_shapes.tcl > /dev/null
	python3 eco/masks.py $(ECO_LAYOUT)/shapes_start.txt $(ECO_LAYOUT)/shapes_eco.txt | tee $@

# Timing of the changed endpoints and the clock arrivals, before and after the ECO
.PHONY: eco-report
eco-report: $(ECO_LAYOUT)/paths_start.txt $(ECO_LAYOUT)/paths_eco.txt

$(ECO_LAYOUT)/paths_start.txt: eco/report_paths.tcl $(ECO_SETUP) $(ECO_LAYOUT)/start.checked $(ECO_LAYOUT)/11_patch.odb
	$(LAYOUT_ENV) ECO_NETS=$(ECO_LAYOUT)/11_changed_nets.txt REPORT_DB=$(ECO_START_DB) REPORT_SPEF=$(ECO_START_DEF:.def=.spef) \
	  $(PNR_EXE) -no_init -exit -log $(ECO_LAYOUT)/paths_start.log eco/report_paths.tcl > /dev/null
	grep "^Endpoints\|^Through\|^Clock\|^  memory\|^Corner " $(ECO_LAYOUT)/paths_start.log > $@

$(ECO_LAYOUT)/paths_eco.txt: eco/report_paths.tcl $(ECO_SETUP) $(ECO_LAYOUT)/10_final.odb
	$(ECO_ENV) REPORT_DB=$(ECO_LAYOUT)/10_final.odb REPORT_SPEF=$(ECO_LAYOUT)/10_final.spef \
	  $(PNR_EXE) -no_init -exit -log $(ECO_LAYOUT)/paths_eco.log eco/report_paths.tcl > /dev/null
	grep "^Endpoints\|^Through\|^Clock\|^  memory\|^Corner " $(ECO_LAYOUT)/paths_eco.log > $@

# Picture of the ECO's corner, with the changed nets and the spare gates highlighted
$(ECO_LAYOUT)/eco.png: eco/image.tcl $(ECO_LAYOUT)/10_final.odb
	IMAGE_DEF=$(ECO_LAYOUT)/10_final.def IMAGE_NETS=$(ECO_LAYOUT)/11_changed_nets.txt IMAGE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit eco/image.tcl

# Hand-off, integration top, own checks and sign-off of release 2.1
# These read the ECO's layout under the frozen flow's names, so a second make runs them with
# the ECO's folders and takes the final database and GDS as built. Make hands its -o options
# to no further make, so they also go down in MAKE_KEEP, for the self-tests' runs. Views
# written from another layout are removed first. Release 2.0's targets stay reachable as
# signoff-base, handoff-base and integration-base.
ECO_HANDOFF      := $(ECO_DIR)/handoff
ECO_KEEP          = -o $(ECO_LAYOUT)/10_final.odb -o $(ECO_LAYOUT)/10_final.gds -o $(ECO_LAYOUT)/10_final.def
ECO_VARIABLES     = LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) INTEGRATION_DIR=$(ECO_DIR)/integration \
  CHECKS_DIR=$(ECO_DIR)/checks SCAN_DESCRIPTION_DIR=$(ECO_DIR)/scan MAKE_KEEP="$(ECO_KEEP)" $(ECO_KEEP)
ECO_CHECK_VARIABLES = CHECK_RTL_FILES="$(ECO_RTL_FILES)" CHECK_TB=$(ECO_SOURCE)/tb \
  CHECK_SYNTH_NETLIST=$(ECO_DIR)/synth/$(TOP).v CHECK_SCAN_NETLIST=$(ECO_LAYOUT)/10_final.v \
  CHECK_CTS_DB=$(LAYOUT_DIR)/7_cts.odb CHECK_IR_SIGNOFF=build/signoff-eco SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
  CHECK_LAYOUTS="$(LAYOUT_DIR)/3_scan.def $(LAYOUT_DIR)/6_place.def $(ECO_LAYOUT)/10_final.def"

.PHONY: handoff integration selftest-integration-eco signoff eco-checks

ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))
handoff: $(ECO_LAYOUT)/10_final.gds $(ECO_LAYOUT)/10_final.odb
	@mkdir -p $(ECO_HANDOFF)
	@sha256sum $(ECO_LAYOUT)/10_final.def | cmp -s - $(ECO_HANDOFF)/layout.sha256 \
	  || { rm -rf $(ECO_HANDOFF) $(ECO_DIR)/integration $(ECO_DIR)/checks/handoff; mkdir -p $(ECO_HANDOFF); \
	       sha256sum $(ECO_LAYOUT)/10_final.def > $(ECO_HANDOFF)/layout.sha256; }
	$(MAKE) handoff-base $(ECO_VARIABLES)

integration: handoff
	$(MAKE) integration-base $(ECO_VARIABLES)

selftest-integration-eco: integration
	$(MAKE) selftest-integration $(ECO_VARIABLES)

# The own checks and their self-tests on the ECO's netlist, layout and views, with the patched
# RTL and bench. The cell mix's self-test breaks a copy of release 2.0's placed layout, which
# the ECO keeps, so it runs on that layout.
ECO_SELFTESTS := selftest-scan selftest-reset-x selftest-clock-tree selftest-throughput selftest-handoff \
  selftest-boundary-sdc selftest-lef selftest-length-saturation selftest-ir-scaled selftest-port-readings \
  selftest-ingress-records

eco-checks: handoff $(ECO_DESIGN) $(ECO_DIR)/synth/$(TOP).v
	$(MAKE) checks $(ECO_SELFTESTS) $(ECO_VARIABLES) $(ECO_CHECK_VARIABLES)
	$(MAKE) selftest-cell-mix check-eco-patch selftest-eco-patch

# SIGNOFF_FLAGS=--release applies the release bars. The checks run even when sign-off fails,
# and the target fails if either does.
signoff: $(ECO_DESIGN) $(ECO_DIR)/synth/$(TOP).v $(ECO_LAYOUT)/10_final.gds $(ECO_LAYOUT)/final.png handoff
	status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff-eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status
endif
