# Tools of the flow and the recipes that need their own options

SYNTH    ?= gatesyn
PNR_EXE  ?= laypnr
SIM      ?= poppy
EQCHECK  ?= eqcheck
THREADS  ?= 8

# Layout
# The router's own command that makes its wire estimates follow the extraction rules
LAYOUT_ESTIMATES ?= tools/layout_estimates.tcl
# The router's own command that times the hand-off views as the sign-off timer does
HANDOFF_TIMING ?= tools/handoff_timing.tcl

# Synthesis
# LANES empty keeps the RTL's default. The netlist keeps the RTL's register names, flat,
# with each cell named by the path of its unit. A third argument names other RTL files. A run
# that fails leaves no netlist, since the script writes it before its last checks.
SYNTH_SCRIPT := tools/synth.tcl
# Release 2.1's patched copy: 2.0's script with three more covers of joined inputs
ECO_SYNTH_SCRIPT := tools/synth_eco.tcl

define synthesize
	rm -rf $(1)/stages
	mkdir -p $(1)
	$(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) $(1) $(or $(2),-) $(THREADS) $(SDC_FUNC) $(or $(3),$(RTL_FILES)) \
	  > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; rm -f $(1)/$(TOP).v; exit 1; }
	grep -h "FLOW-040\|ERROR" $(1)/synth.log || true
	cat $(1)/reports/units.txt
endef

# Equivalence
# A fifth argument names other RTL files.
# The checker refuses links and inputs in its working folder, so it runs in the real build
# folder with its inputs one level down.
EQCHECK_SCRIPT := tools/eqcheck.sh

define prove_equal
	$(EQCHECK_SCRIPT) $(1) $(2) $(3) $(4) $(or $(LANES),-) $(THREADS) $(or $(5),$(RTL_FILES))
endef
