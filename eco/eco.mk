# Release 1.2: the register map change as a metal-only ECO on release 1.1's routed layout
# The RTL and bench changes stand as patches, applied to a copy under ECO_DIR, so that the
# frozen sources still rebuild release 1.1.

ECO_DIR            := build/eco
ECO_SOURCE         := $(ECO_DIR)/source
ECO_PATCHES        := eco/rtl.patch eco/bench.patch
ECO_DESIGN         := $(ECO_DIR)/design.json
ECO_SIGNOFF_CONFIG := signoff/tx_ifft_eco.toml
ECO_RTL_FILES       = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

# Own checks of the ECO beside its sign-off, in checks/checks.mk
ECO_CHECKS         := check-length-saturation selftest-length-saturation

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
