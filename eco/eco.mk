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
# The macro models stay the project's, since the copy holds no sim/models. The bench's flags
# lose -Itb, which would take tx_ifft_runs.svh from the project's bench, and the runs take the
# core clock's period from the design file, as sign-off's bench does.
ECO_UNIT_DIR     := $(ECO_DIR)/unit
ECO_BENCH_VFLAGS := $(filter-out -Itb,$(BENCH_VFLAGS))
ECO_BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: eco-bench-unit eco-bench-unit-reg-port eco-bench-unit-reg-port-faults eco-check-throughput

eco-bench-unit: $(ECO_DESIGN)
	mkdir -p $(ECO_UNIT_DIR)/ram
	$(VERILATOR) $(ECO_BENCH_VFLAGS) --top-module ram_tb -Mdir $(ECO_UNIT_DIR)/ram \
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

# The patched bench on release 2.0's RTL, where every run must fail
ECO_UNPATCHED := $(ECO_DIR)/unpatched

.PHONY: eco-bench-unpatched

eco-bench-unpatched: eco/source.py eco/bench.patch
	python3 eco/source.py --out $(ECO_UNPATCHED)/source --design $(ECO_UNPATCHED)/design.json eco/bench.patch
	mkdir -p $(ECO_UNPATCHED)/logs
	$(VERILATOR) $(ECO_BENCH_VFLAGS) -I$(ECO_UNPATCHED)/source/tb --top-module tx_ifft_tb -Mdir $(ECO_UNPATCHED)/obj \
	  $(addprefix $(ECO_UNPATCHED)/source/,$(RTL_FILES)) $(BENCH_MODELS) \
	  $(addprefix $(ECO_UNPATCHED)/source/,$(BENCH_FILES)) $(ECO_UNPATCHED)/source/tb/tx_ifft_tb.sv \
	  > $(ECO_UNPATCHED)/build.log 2>&1 || { tail -20 $(ECO_UNPATCHED)/build.log; exit 1; }
	status=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(ECO_UNPATCHED)/logs/$$test-$$seed.log; \
	  $(ECO_UNPATCHED)/obj/Vtx_ifft_tb +test=$$test +seed=$$seed +period_ns=$(ECO_BENCH_PERIOD) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then printf '%-16s PASSES\n' $$test-$$seed; status=1; \
	  else printf '%-16s %s\n' $$test-$$seed "$$(grep -c 'BENCH FAIL' $$log) failures, first: $$(grep -m 1 'BENCH FAIL' $$log)"; fi; \
	done; \
	exit $$status

# Faults of the new logic in a copy of the patched RTL. The checks that expect COMMIT_READY at 0
# pass on release 2.0's RTL, which reads bit 3 as 0, so each is seen to fail on its own fault.
# $(call eco_bench_fault,NAME,SED SCRIPT FOR reg_port.sv,RUN,MESSAGE)
ECO_COMMA := ,

define eco_bench_fault
	@folder=$(ECO_DIR)/bench-faults/$(1); rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO_SOURCE)/rtl $$folder/; \
	sed '$(2)' $(ECO_SOURCE)/rtl/reg_port.sv > $$folder/rtl/reg_port.sv; \
	if cmp -s $(ECO_SOURCE)/rtl/reg_port.sv $$folder/rtl/reg_port.sv; then echo "$(1): reg_port.sv unchanged"; exit 1; fi; \
	$(VERILATOR) $(ECO_BENCH_VFLAGS) -I$(ECO_SOURCE)/tb --top-module tx_ifft_tb -Mdir $$folder/obj \
	  $(addprefix $(ECO_DIR)/bench-faults/$(1)/,$(RTL_FILES)) $(BENCH_MODELS) $(addprefix $(ECO_SOURCE)/,$(BENCH_FILES)) \
	  $(ECO_SOURCE)/tb/tx_ifft_tb.sv > $$folder/build.log 2>&1 || { echo "$(1): build failed"; exit 1; }; \
	$$folder/obj/Vtx_ifft_tb +test=$(3) +seed=1 +period_ns=$(ECO_BENCH_PERIOD) > $$folder/run.log 2>&1; \
	if grep -q 'BENCH FAIL' $$folder/run.log && grep -q '$(4)' $$folder/run.log; then \
	  printf '%-14s fails as it must: %s\n' $(1) "$$(grep -m 1 '$(4)' $$folder/run.log)"; \
	else echo "$(1) NOT CAUGHT"; exit 1; fi
endef

.PHONY: eco-bench-faults
eco-bench-faults: $(ECO_DESIGN)
	$(call eco_bench_fault,no_enable,/assign commit_ready/s/ \&\& !engine_enable;/;/,twiddle,after ENGINE_ENABLE is written 1$(ECO_COMMA) expected 0x00000003)
	$(call eco_bench_fault,no_idle,/assign commit_ready/s/status.idle \&\& //,disable,drains after the disable inside a group$(ECO_COMMA) with COMMIT_READY set)
	$(call eco_bench_fault,no_core_reset,/assign commit_ready/s/ core_ready / status.ready /,resets,in a core reset with the engine idle$(ECO_COMMA) expected 0x00000001)
	$(call eco_bench_fault,first_status,/assign commit_ready/s/status.idle \&\& core_ready/(status.idle \&\& core_ready || !counters_known)/,saturation,in the first access after a register reset$(ECO_COMMA) expected 0)

# Synthesis of the patched RTL, with the frozen design's script and constraints and three more
# covers of joined inputs, which the patched RTL's mapping needs
eco-synth: $(ECO_DIR)/synth/$(TOP).v

$(ECO_DIR)/synth/inputs: $(ECO_DESIGN) $(SDC_FILES) $(SYNTH_SCRIPT) $(ECO_SYNTH_SCRIPT) FORCE
	$(call record_content,$@,$(ECO_RTL_FILES) $(filter-out FORCE,$^))

$(ECO_DIR)/synth/$(TOP).v: SYNTH_SCRIPT = $(ECO_SYNTH_SCRIPT)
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

# The released ECO layout: once its record run has built it, its final DEF's sha256 is pinned
# here, and a rebuild that comes out different stops the sign-off.
ECO_FINAL_SHA256 := baf0f5d968a21b5d64c5b6955d077f787d5ba04a953db10433108a1697310203

.PHONY: eco-final-sha256
eco-final-sha256: $(ECO_LAYOUT)/10_final.def
	@if [ -z "$(ECO_FINAL_SHA256)" ]; then echo "eco-final: no sha256 pinned yet; $< has $$(sha256sum $< | cut -c1-64)"; \
	else echo "$(ECO_FINAL_SHA256)  $<" | sha256sum --check --strict --quiet \
	  || { echo "eco-final: FAIL $< does not have the pinned sha256 ($(ECO_FINAL_SHA256))"; exit 1; }; \
	  echo "eco-final: $< matches ECO_FINAL_SHA256"; fi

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
signoff: $(ECO_DESIGN) $(ECO_DIR)/synth/$(TOP).v eco-final-sha256 $(ECO_LAYOUT)/10_final.gds $(ECO_LAYOUT)/final.png handoff
	status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff-eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status
endif
