# Release 2.1: the register map change as a metal-only ECO on release 2.0's routed layout
# The RTL and bench changes stand as patches, applied to a copy under ECO_DIR, so that the
# frozen sources still rebuild release 2.0. The change of the layout stands in eco/settings.tcl.

ECO_DIR            := build/eco
ECO_LAYOUT         := $(ECO_DIR)/layout
ECO_SOURCE         := $(ECO_DIR)/source
ECO_PATCHES        := eco/rtl.patch eco/bench.patch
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

# Unit tests and the throughput check on the patched copy
# The macro models stay the project's, since the copy holds no sim/models.
ECO_UNIT_DIR := $(ECO_DIR)/unit

.PHONY: eco-bench-unit eco-bench-unit-reg-port eco-bench-unit-reg-port-faults eco-check-throughput

eco-bench-unit: $(ECO_DESIGN)
	mkdir -p $(ECO_UNIT_DIR)/ram
	$(VERILATOR) $(BENCH_VFLAGS) --top-module ram_tb -Mdir $(ECO_UNIT_DIR)/ram \
	  $(ECO_SOURCE)/tb/unit/ram_tb.sv $(ECO_SOURCE)/rtl/ram_256x128.sv $(ECO_SOURCE)/rtl/ram_256x256.sv \
	  sim/models/fakeram_256x128.v sim/models/fakeram7_256x256.v
	$(ECO_UNIT_DIR)/ram/Vram_tb | tee $(ECO_UNIT_DIR)/ram/ram_tb.log
	grep -v '^- ' $(ECO_UNIT_DIR)/ram/ram_tb.log | tail -n 1 | grep -qx 'BENCH PASS'

# The copy's file list names its files from the copy's root.
eco-bench-unit-reg-port: $(ECO_DESIGN)
	mkdir -p $(ECO_UNIT_DIR)/reg_port
	sed -n 's|^\([^#]\)|$(ECO_SOURCE)/\1|p' $(ECO_SOURCE)/tb/unit/reg_port.f > $(ECO_UNIT_DIR)/reg_port/files.f
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module reg_port_tb -Mdir $(ECO_UNIT_DIR)/reg_port/obj -f $(ECO_UNIT_DIR)/reg_port/files.f \
	  > $(ECO_UNIT_DIR)/reg_port/build.log 2>&1 || { tail -20 $(ECO_UNIT_DIR)/reg_port/build.log; exit 1; }
	status=0; \
	for seed in $(REG_PORT_SEEDS); do \
	  log=$(ECO_UNIT_DIR)/reg_port/seed$$seed.log; \
	  $(ECO_UNIT_DIR)/reg_port/obj/Vreg_port_tb +seed=$$seed > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf 'seed %s  %s  %s\n' $$seed "$$(grep -m 1 ' checks, ' $$log)" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || { status=1; grep -m 5 '^MISS' $$log; }; \
	done; \
	exit $$status

# The fault script builds in the copy, from the copy's files.
eco-bench-unit-reg-port-faults: $(ECO_DESIGN)
	python3 $(ECO_SOURCE)/tb/unit/reg_port_faults.py

eco-check-throughput: $(ECO_DESIGN)
	$(MAKE) --no-print-directory check-throughput CHECK_RTL_FILES="$(ECO_RTL_FILES)" CHECK_TB=$(ECO_SOURCE)/tb \
	  CHECK_BENCH_DIR=$(ECO_DIR)/checks/throughput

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

eco-route: $(ECO_LAYOUT)/11_route.def

$(ECO_LAYOUT)/11_route.inputs: eco/route.tcl $(ECO_SETUP) $(ECO_LAYOUT)/11_patch.odb FORCE
	$(call record_content,$@,$(filter-out FORCE,$^))

$(ECO_LAYOUT)/11_route.def: $(ECO_LAYOUT)/11_route.inputs
	$(ECO_ENV) $(PNR_EXE) -no_init -exit -log $(ECO_LAYOUT)/11_route.log eco/route.tcl > /dev/null

# Final layout, under the flow's names
eco-layout: $(ECO_LAYOUT)/10_final.gds $(ECO_LAYOUT)/final.png

$(ECO_LAYOUT)/10_final.def: eco/splice.py $(ECO_LAYOUT)/11_route.def
	python3 eco/splice.py --patched $(ECO_LAYOUT)/11_patch.def --routed $(ECO_LAYOUT)/11_route.def \
	  --nets $(ECO_LAYOUT)/11_changed_nets.txt --out $@

$(ECO_LAYOUT)/10_final.odb: eco/finish.tcl $(ECO_SETUP) $(ECO_LAYOUT)/10_final.def
	$(ECO_ENV) $(PNR_EXE) -no_init -exit -log $(ECO_LAYOUT)/10_final.log eco/finish.tcl > /dev/null

$(ECO_LAYOUT)/10_final.gds: flow/gds.py $(ECO_LAYOUT)/10_final.odb
	$(PYTHON_EXE) flow/gds.py --def $(ECO_LAYOUT)/10_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $@

$(ECO_LAYOUT)/final.png: flow/image.tcl $(ECO_LAYOUT)/10_final.odb
	IMAGE_DEF=$(ECO_LAYOUT)/10_final.def IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -no_init -no_splash -exit flow/image.tcl

# Equivalence of the ECO's routed netlist with the RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_LAYOUT)/10_final.odb build/synth/$(TOP).v
	$(call prove_equal,$(ECO_DIR)/equiv,$(ECO_LAYOUT)/10_final.v,build/synth/stages,yes)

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

$(ECO_LAYOUT)/paths_start.txt: eco/report_paths.tcl $(ECO_SETUP) $(ECO_LAYOUT)/start.checked
	$(LAYOUT_ENV) REPORT_DB=$(ECO_START_DB) REPORT_SPEF=$(ECO_START_DEF:.def=.spef) \
	  $(PNR_EXE) -no_init -exit -log $(ECO_LAYOUT)/paths_start.log eco/report_paths.tcl > /dev/null
	grep "^Endpoints\|^Clock\|^  memory\|^Corner " $(ECO_LAYOUT)/paths_start.log > $@

$(ECO_LAYOUT)/paths_eco.txt: eco/report_paths.tcl $(ECO_SETUP) $(ECO_LAYOUT)/10_final.odb
	$(ECO_ENV) REPORT_DB=$(ECO_LAYOUT)/10_final.odb REPORT_SPEF=$(ECO_LAYOUT)/10_final.spef \
	  $(PNR_EXE) -no_init -exit -log $(ECO_LAYOUT)/paths_eco.log eco/report_paths.tcl > /dev/null
	grep "^Endpoints\|^Clock\|^  memory\|^Corner " $(ECO_LAYOUT)/paths_eco.log > $@

# Picture of the ECO's corner, with the changed nets and the spare gates highlighted
$(ECO_LAYOUT)/eco.png: eco/image.tcl $(ECO_LAYOUT)/10_final.odb
	IMAGE_DEF=$(ECO_LAYOUT)/10_final.def IMAGE_NETS=$(ECO_LAYOUT)/11_changed_nets.txt IMAGE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit eco/image.tcl
