# Checks of the project's own beside sign-off, included by the Makefile
include tools/checks.mk

CHECKS_DIR          := build/checks
SELFTEST_DIR        := $(CHECKS_DIR)/selftest
TOP_MAKEFILE        := $(firstword $(MAKEFILE_LIST))
CHECK_RTL_FILES     ?= $(RTL_FILES)
CHECK_MACRO_MODELS  := sim/models/fakeram_256x128.v sim/models/fakeram7_256x256.v
CHECK_MACROS        := fakeram_256x128 fakeram7_256x256
CHECK_RTL_MODELS    := $(CHECK_MACRO_MODELS) tb/unit/ICGx1_ASAP7_75t_L.sv

.PHONY: checks checks-selftest

# Each check must fail on its broken input, with the message given
# MAKE_KEEP passes make's -o options, which make does not hand down by itself, to these runs.
MAKE_KEEP           ?=
# $(call expect_check_failure,TARGET,CASE,MESSAGE,VARIABLES)
define expect_check_failure
	@if $(MAKE) $(MAKE_KEEP) -f $(TOP_MAKEFILE) --no-print-directory $(1) $(4) > $(SELFTEST_DIR)/$(2).log 2>&1; then \
	  echo "$(1) passed $(2), which is broken"; exit 1; fi
	@grep -q "$(3)" $(SELFTEST_DIR)/$(2).log || { echo "$(1) failed $(2) for another reason"; tail -5 $(SELFTEST_DIR)/$(2).log; exit 1; }
	@echo "$(1) fails on $(2), as it must: $$(grep -m 1 "$(3)" $(SELFTEST_DIR)/$(2).log)"
endef

# Scan shift through every chain of the stitched netlist
# The chains are held to the scan description of the same stage, the hand-off's for the final
# netlist, so that the test views and the check cannot drift apart.
CHECK_SCAN_NETLIST  ?= $(LAYOUT_DIR)/6_place.v
CHECK_SCAN_DIR      ?= $(CHECKS_DIR)/scan
CHECK_SCAN_STAGE    := $(basename $(notdir $(CHECK_SCAN_NETLIST)))
CHECK_SCAN_DESCRIPTION ?= $(if $(filter 10_final,$(CHECK_SCAN_STAGE)),$(HANDOFF_DIR)/tx_ifft_scan.txt,$(SCAN_DESCRIPTION_DIR)/$(CHECK_SCAN_STAGE)_scan.txt)

.PHONY: check-scan selftest-scan
checks: check-scan
checks-selftest: selftest-scan

check-scan: $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_DESCRIPTION)
	@mkdir -p $(CHECK_SCAN_DIR)
	python3 checks/scan_chains.py bench $< $(CHECK_SCAN_DIR) $(CHECK_SCAN_DESCRIPTION)
	python3 checks/cell_models.py $(CHECK_SCAN_DIR)/cells.v $< $(CHECK_MACROS)
	printf '%s\n' $(CHECK_SCAN_DIR)/cells.v $(CHECK_MACRO_MODELS) $< $(CHECK_SCAN_DIR)/scan_tb.sv > $(CHECK_SCAN_DIR)/files.f
	$(call check_simulate,$(CHECK_SCAN_DIR)/files.f,scan_tb,$(CHECK_SIM_NETLIST),$(CHECK_SCAN_DIR)/sim.log) \
	  || { tail -20 $(CHECK_SCAN_DIR)/sim.log; exit 1; }
	python3 checks/scan_chains.py judge $(CHECK_SCAN_DIR) $(CHECK_SCAN_DIR)/sim.log

# Faults in a copy of the netlist, and a description with two neighbours of chain 3 exchanged
# With its scan enable tied low, the flop takes its functional input while the chain shifts. Whether
# that input is known depends on the netlist, so the self-test waits for the wrong samples alone.
selftest-scan: $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_DESCRIPTION)
	@mkdir -p $(SELFTEST_DIR)/scan
	python3 checks/scan_chains.py bench $< $(SELFTEST_DIR)/scan $(CHECK_SCAN_DESCRIPTION) > /dev/null
	for fault in cut swap enable; do \
	  python3 checks/break_netlist.py $$fault $< $(SELFTEST_DIR)/scan/chains.json 3 100 $(SELFTEST_DIR)/scan_$$fault.v || exit 1; \
	done
	awk 'NR == FNR { if ($$1 == "flop" && $$2 == 3 && $$3 == 100) first = $$4; if ($$1 == "flop" && $$2 == 3 && $$3 == 101) second = $$4; next } \
	  $$1 == "flop" && $$2 == 3 && $$3 == 100 { $$4 = second } $$1 == "flop" && $$2 == 3 && $$3 == 101 { $$4 = first } { print }' \
	  $(CHECK_SCAN_DESCRIPTION) $(CHECK_SCAN_DESCRIPTION) > $(SELFTEST_DIR)/scan_order.txt
	$(call expect_check_failure,check-scan,scan_cut,SCAN FAIL chain 3: after 100 flops,CHECK_SCAN_NETLIST=$(SELFTEST_DIR)/scan_cut.v CHECK_SCAN_DESCRIPTION=$(CHECK_SCAN_DESCRIPTION) CHECK_SCAN_DIR=$(SELFTEST_DIR)/scan_cut)
	$(call expect_check_failure,check-scan,scan_swap,SCAN FAIL 5 scan flops are on no chain,CHECK_SCAN_NETLIST=$(SELFTEST_DIR)/scan_swap.v CHECK_SCAN_DESCRIPTION=$(CHECK_SCAN_DESCRIPTION) CHECK_SCAN_DIR=$(SELFTEST_DIR)/scan_swap)
	$(call expect_check_failure,check-scan,scan_enable,SCAN FAIL chain 3: [0-9]* of [0-9]* scan_out samples differ from the shifted pattern,CHECK_SCAN_NETLIST=$(SELFTEST_DIR)/scan_enable.v CHECK_SCAN_DESCRIPTION=$(CHECK_SCAN_DESCRIPTION) CHECK_SCAN_DIR=$(SELFTEST_DIR)/scan_enable)
	$(call expect_check_failure,check-scan,scan_order,SCAN FAIL chain 3: position 100 is,CHECK_SCAN_DESCRIPTION=$(SELFTEST_DIR)/scan_order.txt CHECK_SCAN_DIR=$(SELFTEST_DIR)/scan_order)

# No unknown control output after reset, in four states
CHECK_SYNTH_NETLIST ?= build/synth/$(TOP).v
CHECK_RESET_DIR     ?= $(CHECKS_DIR)/reset_x

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-synth selftest-reset-x
checks: check-reset-x
checks-selftest: selftest-reset-x

# $(call reset_x_run,FOLDER,DESIGN FILES,OPTIONS)
define reset_x_run
	@mkdir -p $(1)
	printf '%s\n' $(2) checks/reset_x_tb.sv > $(1)/files.f
	$(call check_simulate,$(1)/files.f,reset_x_tb,$(3),$(1)/sim.log); status=$$?; \
	  grep -h '^- \|RESET X\|FIGURE\|rror' $(1)/sim.log; \
	  [ $$status = 0 ] && [ "$$(grep -cx 'RESET X PASS' $(1)/sim.log)" = 1 ]
endef

check-reset-x: check-reset-x-rtl check-reset-x-synth

check-reset-x-rtl: $(CHECK_RTL_FILES)
	$(call reset_x_run,$(CHECK_RESET_DIR)/rtl,$(CHECK_RTL_FILES) $(CHECK_RTL_MODELS),)

check-reset-x-synth: $(CHECK_SYNTH_NETLIST)
	@mkdir -p $(CHECK_RESET_DIR)/synth
	python3 checks/cell_models.py $(CHECK_RESET_DIR)/synth/cells.v $< $(CHECK_MACROS)
	$(call reset_x_run,$(CHECK_RESET_DIR)/synth,$(CHECK_RESET_DIR)/synth/cells.v $(CHECK_MACRO_MODELS) $<,$(CHECK_SIM_NETLIST))

selftest-reset-x:
	@mkdir -p $(SELFTEST_DIR)/rtl_reset
	sed '/full <= 2.b00;/d' rtl/skid_buffer.sv > $(SELFTEST_DIR)/rtl_reset/skid_buffer.sv
	$(call expect_check_failure,check-reset-x-rtl,reset_term,RESET X FAIL m_axis_tvalid unknown,CHECK_RTL_FILES="$(subst rtl/skid_buffer.sv,$(SELFTEST_DIR)/rtl_reset/skid_buffer.sv,$(RTL_FILES))" CHECK_RESET_DIR=$(SELFTEST_DIR)/reset_term)

# SLVT share and utilization of the synthesized netlist and each layout
CHECK_SYNTH_NETLIST ?= build/synth/$(TOP).v
CHECK_LAYOUTS       ?= $(LAYOUT_DIR)/3_scan.def $(LAYOUT_DIR)/6_place.def
CHECK_MIX_DIR       ?= $(CHECKS_DIR)/cell_mix

.PHONY: check-cell-mix selftest-cell-mix
checks: check-cell-mix
checks-selftest: selftest-cell-mix

check-cell-mix: $(CHECK_SYNTH_NETLIST) $(CHECK_LAYOUTS)
	@mkdir -p $(CHECK_MIX_DIR)
	python3 checks/cell_mix.py $^ > $(CHECK_MIX_DIR)/cell_mix.txt; status=$$?; cat $(CHECK_MIX_DIR)/cell_mix.txt; exit $$status

# Every LVT cell of the placed layout made SLVT
selftest-cell-mix: $(LAYOUT_DIR)/6_place.def
	@mkdir -p $(SELFTEST_DIR)
	sed -E 's/^(    - \S+ \S+)_ASAP7_75t_L /\1_ASAP7_75t_SL /' $< > $(SELFTEST_DIR)/slvt.def
	$(call expect_check_failure,check-cell-mix,slvt,CELL MIX FAIL $(SELFTEST_DIR)/slvt.def: SLVT,CHECK_LAYOUTS=$(SELFTEST_DIR)/slvt.def CHECK_MIX_DIR=$(SELFTEST_DIR)/slvt)

# Skew and insertion delay of the clock tree
CHECK_CTS_DB        ?= $(LAYOUT_DIR)/7_cts.odb
CHECK_CTS_PARASITICS ?= placement
CHECK_CLOCK_DIR     ?= $(CHECKS_DIR)/clock_tree

.PHONY: check-clock-tree selftest-clock-tree
checks: check-clock-tree
checks-selftest: selftest-clock-tree

check-clock-tree: $(CHECK_CTS_DB)
	@mkdir -p $(CHECK_CLOCK_DIR)
	$(LAYOUT_ENV) CHECK_DB=$< CHECK_PARASITICS=$(CHECK_CTS_PARASITICS) $(PNR_EXE) -no_init -exit \
	  -log $(CHECK_CLOCK_DIR)/clock_tree.log checks/clock_tree.tcl > /dev/null 2>&1; status=$$?; \
	  sed -n '/^Register clock arrival/,/^Timer/p' $(CHECK_CLOCK_DIR)/clock_tree.log | grep -v '^Timer'; \
	  grep '^CLOCK TREE' $(CHECK_CLOCK_DIR)/clock_tree.log || tail -5 $(CHECK_CLOCK_DIR)/clock_tree.log; \
	  [ $$status = 0 ] && grep -qx 'CLOCK TREE PASS' $(CHECK_CLOCK_DIR)/clock_tree.log

selftest-clock-tree: $(CHECK_CTS_DB)
	@mkdir -p $(SELFTEST_DIR)
	$(LAYOUT_ENV) CHECK_DB=$< BROKEN_DB=$(SELFTEST_DIR)/clock_root.odb $(PNR_EXE) -no_init -exit \
	  checks/break_clock_tree.tcl > $(SELFTEST_DIR)/clock_root_make.log 2>&1
	$(call expect_check_failure,check-clock-tree,clock_root,CLOCK TREE FAIL clock clk,CHECK_CTS_DB=$(SELFTEST_DIR)/clock_root.odb CHECK_CLOCK_DIR=$(SELFTEST_DIR)/clock_root)

# Throughput and bank read to bank write, from the workload run at each lane count
CHECK_TB            ?= tb
CHECK_BENCH_FILES    = $(addprefix $(CHECK_TB)/,reg_master.sv deframer_driver.sv dfe_monitor.sv tx_ifft_bench.sv)
CHECK_LANES         ?= 4 3
CHECK_BENCH_DIR     ?= $(CHECKS_DIR)/throughput

.PHONY: check-throughput selftest-throughput
checks: check-throughput
checks-selftest: selftest-throughput

check-throughput: $(CHECK_RTL_FILES)
	@mkdir -p $(CHECK_BENCH_DIR)
	status=0; \
	for lanes in $(CHECK_LANES); do \
	  top=tx_ifft_tb; [ $$lanes = 3 ] && top=tx_ifft_tb_lanes3; \
	  printf '%s\n' -I$(CHECK_TB) $(CHECK_RTL_FILES) $(CHECK_RTL_MODELS) $(CHECK_BENCH_FILES) $(CHECK_TB)/$$top.sv \
	    checks/bank_latency.sv checks/bank_latency_bind.sv > $(CHECK_BENCH_DIR)/files$$lanes.f; \
	  $(call check_simulate,$(CHECK_BENCH_DIR)/files$$lanes.f,$$top,+test=workload +seed=1,$(CHECK_BENCH_DIR)/workload$$lanes.log) \
	    || { status=1; grep -m 5 'rror\|FATAL' $(CHECK_BENCH_DIR)/workload$$lanes.log; }; \
	  python3 checks/bench_figures.py $(CHECK_BENCH_DIR)/workload$$lanes.log $$lanes || status=1; \
	done; \
	exit $$status

selftest-throughput:
	@mkdir -p $(SELFTEST_DIR)/rtl_slow $(SELFTEST_DIR)/rtl_late
	sed 's/gap = LANES == 3 && /gap = /' rtl/read_issue.sv > $(SELFTEST_DIR)/rtl_slow/read_issue.sv
	sed 's/LATENCY = (LANES == 3) ? 9 : 8;/LATENCY = (LANES == 3) ? 9 : 11;/' rtl/ifft_engine.sv > $(SELFTEST_DIR)/rtl_late/ifft_engine.sv
	$(call expect_check_failure,check-throughput,slow_passes,THROUGHPUT FAIL transform_cycles,CHECK_LANES=4 CHECK_RTL_FILES="$(subst rtl/read_issue.sv,$(SELFTEST_DIR)/rtl_slow/read_issue.sv,$(RTL_FILES))" CHECK_BENCH_DIR=$(SELFTEST_DIR)/slow_passes)
	$(call expect_check_failure,check-throughput,late_writes,THROUGHPUT FAIL bank read to bank write takes 11 cycles,CHECK_LANES=4 CHECK_RTL_FILES="$(subst rtl/ifft_engine.sv,$(SELFTEST_DIR)/rtl_late/ifft_engine.sv,$(RTL_FILES))" CHECK_BENCH_DIR=$(SELFTEST_DIR)/late_writes)

# Hand-off timing models against the routed netlist, port by port, in each mode at each corner
# Both views read the boundary SDC of the mode and corner and are timed by the router's timer,
# which clocks the registers behind a clock gate whose test enable is held at 1. The netlist's
# timing is kept per mode and corner; the model's is redone on each call, in seconds.
HANDOFF_CHECK_DIR   ?= $(CHECKS_DIR)/handoff
HANDOFF_CHECK_OUT   ?= $(HANDOFF_CHECK_DIR)
HANDOFF_CHECK_MODEL ?=
HANDOFF_CHECKS      := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))

# $(call handoff_library,MODE,CORNER)
handoff_library = $(HANDOFF_DIR)/tx_ifft$(if $(filter shift,$(1)),_shift)_$(if $(filter slow,$(2)),ss,ff).lib

.PHONY: check-handoff selftest-handoff
checks: check-handoff
checks-selftest: selftest-handoff

check-handoff: $(addprefix check-handoff-,$(HANDOFF_CHECKS))

$(HANDOFF_CHECK_DIR)/wrapper.v: checks/handoff_wrapper.py $(HANDOFF_DIR)/tx_ifft.v
	@mkdir -p $(@D)
	python3 $^ $@

# $(call handoff_check_rule,MODE,CORNER)
define handoff_check_rule
$(HANDOFF_CHECK_DIR)/netlist_$(1)_$(2).txt: checks/handoff_timing.tcl checks/liberty.tcl flow/settings.tcl $(call boundary_sdc,$(HANDOFF_DIR),$(1),$(2)) \
    $(HANDOFF_DIR)/tx_ifft.v $(HANDOFF_DIR)/tx_ifft.spef $(HANDOFF_TIMING)
	@mkdir -p $$(@D)
	HANDOFF_VIEW=netlist HANDOFF_CORNER=$(2) HANDOFF_SDC=$(call boundary_sdc,$(HANDOFF_DIR),$(1),$(2)) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/tx_ifft.v HANDOFF_SPEF=$(HANDOFF_DIR)/tx_ifft.spef HANDOFF_OUT=$$@.part \
	  HANDOFF_THREADS=1 HANDOFF_TIMING=$(HANDOFF_TIMING) $(PNR_EXE) -no_init -exit checks/handoff_timing.tcl > $$(@D)/netlist_$(1)_$(2).log 2>&1 \
	  || { tail -5 $$(@D)/netlist_$(1)_$(2).log; echo "HANDOFF MODEL FAIL $(1)_$(2): the netlist's timing did not run"; exit 1; }
	mv $$@.part $$@

.PHONY: check-handoff-$(1)_$(2)
check-handoff-$(1)_$(2): $(HANDOFF_CHECK_DIR)/netlist_$(1)_$(2).txt $(HANDOFF_CHECK_DIR)/wrapper.v \
    $(call boundary_sdc,$(HANDOFF_DIR),$(1),$(2)) $(call handoff_library,$(1),$(2))
	@mkdir -p $(HANDOFF_CHECK_OUT)
	HANDOFF_VIEW=model HANDOFF_CORNER=$(2) HANDOFF_SDC=$(call boundary_sdc,$(HANDOFF_DIR),$(1),$(2)) \
	  HANDOFF_MODEL=$(or $(HANDOFF_CHECK_MODEL),$(call handoff_library,$(1),$(2))) \
	  HANDOFF_WRAPPER=$(HANDOFF_CHECK_DIR)/wrapper.v HANDOFF_OUT=$(HANDOFF_CHECK_OUT)/model_$(1)_$(2).txt \
	  HANDOFF_THREADS=1 HANDOFF_TIMING=$(HANDOFF_TIMING) $(PNR_EXE) -no_init -exit checks/handoff_timing.tcl > $(HANDOFF_CHECK_OUT)/model_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK_OUT)/model_$(1)_$(2).log; echo "HANDOFF MODEL FAIL $(1)_$(2): the model's timing did not run"; exit 1; }
	python3 checks/handoff_compare.py $(1)_$(2) $(HANDOFF_CHECK_DIR)/netlist_$(1)_$(2).txt $(HANDOFF_CHECK_OUT)/model_$(1)_$(2).txt
endef
$(foreach check,$(HANDOFF_CHECKS),$(eval $(call handoff_check_rule,$(word 1,$(subst _, ,$(check))),$(word 2,$(subst _, ,$(check))))))

# The slow corner's functional model timed as the fast corner's
selftest-handoff: $(HANDOFF_CHECK_DIR)/netlist_func_fast.txt $(HANDOFF_DIR)/tx_ifft_ss.lib
	@mkdir -p $(SELFTEST_DIR)/handoff
	$(call expect_check_failure,check-handoff-func_fast,handoff_corner,HANDOFF MODEL FAIL func_fast: .* ps optimistic,HANDOFF_CHECK_MODEL=$(HANDOFF_DIR)/tx_ifft_ss.lib HANDOFF_CHECK_OUT=$(SELFTEST_DIR)/handoff)

# Boundary SDCs as plain SDC, with standard commands, numbers and object queries only
# The rule that writes each file runs the same check before the file becomes a view.
CHECK_BOUNDARY_SDC  ?= $(BOUNDARY_SDC_FILES)
BOUNDARY_SELFTEST   := $(SELFTEST_DIR)/boundary_sdc

.PHONY: check-boundary-sdc selftest-boundary-sdc
checks: check-boundary-sdc
checks-selftest: selftest-boundary-sdc
check-handoff: check-boundary-sdc

check-boundary-sdc: checks/plain_sdc.py $(CHECK_BOUNDARY_SDC)
	python3 checks/plain_sdc.py $(CHECK_BOUNDARY_SDC)

# The functional SS file with a corner test in Tcl, with a variable for a delay and with a
# bracket left open, and the same file written again from constraints whose minimum output
# delays lie 43 ps lower, which must come out 43 ps lower on every output and stay plain
selftest-boundary-sdc: checks/plain_sdc.py flow/boundary_sdc.py $(call boundary_sdc,$(HANDOFF_DIR),func,slow) \
    $(BOUNDARY_DIR)/func_raw.sdc $(BOUNDARY_DIR)/func_ports.txt $(BOUNDARY_DIR)/func_arrival_slow.txt
	@mkdir -p $(BOUNDARY_SELFTEST)
	{ head -n 5 $(call boundary_sdc,$(HANDOFF_DIR),func,slow); echo 'if {![info exists corner]} {'; echo '  set corner slow'; \
	  echo '}'; tail -n +6 $(call boundary_sdc,$(HANDOFF_DIR),func,slow); } > $(BOUNDARY_SELFTEST)/tcl_if.sdc
	sed -E '0,/^(set_input_delay -clock clk -max )[0-9.]+ /s//\1$$clk_arrival /' \
	  $(call boundary_sdc,$(HANDOFF_DIR),func,slow) > $(BOUNDARY_SELFTEST)/variable.sdc
	sed -E 's/^(set_load .*)\]$$/\1/' $(call boundary_sdc,$(HANDOFF_DIR),func,slow) > $(BOUNDARY_SELFTEST)/open_bracket.sdc
	$(call expect_check_failure,check-boundary-sdc,boundary_if,PLAIN SDC FAIL .*tcl_if.sdc:6: if is a Tcl command,CHECK_BOUNDARY_SDC=$(BOUNDARY_SELFTEST)/tcl_if.sdc)
	$(call expect_check_failure,check-boundary-sdc,boundary_variable,PLAIN SDC FAIL .*variable.sdc:[0-9]*: variable .clk_arrival,CHECK_BOUNDARY_SDC=$(BOUNDARY_SELFTEST)/variable.sdc)
	$(call expect_check_failure,check-boundary-sdc,boundary_open_bracket,PLAIN SDC FAIL .*open_bracket.sdc:[0-9]*: cannot parse: . left open,CHECK_BOUNDARY_SDC=$(BOUNDARY_SELFTEST)/open_bracket.sdc)
	awk '$$1 == "set_output_delay" && / -min / { $$2 = sprintf("%.4f", $$2 - 43) } { print }' \
	  $(BOUNDARY_DIR)/func_raw.sdc > $(BOUNDARY_SELFTEST)/negative_raw.sdc
	python3 flow/boundary_sdc.py --mode func --corner slow --source constraints/tx_ifft_func.sdc \
	  --raw $(BOUNDARY_SELFTEST)/negative_raw.sdc --ports $(BOUNDARY_DIR)/func_ports.txt \
	  --arrival $(BOUNDARY_DIR)/func_arrival_slow.txt --out $(BOUNDARY_SELFTEST)/negative.sdc
	python3 checks/plain_sdc.py $(BOUNDARY_SELFTEST)/negative.sdc
	awk 'FNR == NR { normal[FNR] = $$0; next } { split(normal[FNR], words, " ") } \
	  $$1 == "set_output_delay" && $$4 == "-min" { found++; gap = $$5 - (words[5] - 43); \
	    if (gap > 0.001 || gap < -0.001) { print "line " FNR ": " $$5 " where " words[5] " - 43 was due"; bad = 1 }; next } \
	  $$0 != normal[FNR] { print "line " FNR " differs beyond the minimum output delays"; bad = 1 } \
	  END { if (!found || bad) { print "selftest-boundary-sdc: the negative minimum output delay came out wrong"; exit 1 } \
	    print "selftest-boundary-sdc: " found " minimum output delays 43 ps lower written 43 ps lower, as they must" }' \
	  $(call boundary_sdc,$(HANDOFF_DIR),func,slow) $(BOUNDARY_SELFTEST)/negative.sdc

# Abstract LEF against the routed DEF, the GDS and the pin order as built
CHECK_LEF           ?= $(HANDOFF_DIR)/tx_ifft.lef
CHECK_LEF_INPUTS    := $(HANDOFF_DIR)/tx_ifft.gds $(HANDOFF_DIR)/pin_order.txt $(LAYOUT_DIR)/10_final.odb

.PHONY: check-lef selftest-lef
checks: check-lef
checks-selftest: selftest-lef

check-lef: checks/lef_check.py flow/settings.tcl $(CHECK_LEF) $(CHECK_LEF_INPUTS)
	$(PYTHON_EXE) checks/lef_check.py --lef $(CHECK_LEF) --def $(LAYOUT_DIR)/10_final.def --gds $(HANDOFF_DIR)/tx_ifft.gds \
	  --pin-order $(HANDOFF_DIR)/pin_order.txt --settings flow/settings.tcl --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

# The shapes of two neighbouring DFE pins exchanged, and M9 blocked over the whole die again,
# supply pins included, when every supply pin shape of the abstract must be named
LEF_SUPPLY_SHAPES = awk -v pins='VDD VSS' -v layer=M9 -f checks/lef_pin_shapes.awk

selftest-lef: $(HANDOFF_DIR)/tx_ifft.lef $(CHECK_LEF_INPUTS)
	@mkdir -p $(SELFTEST_DIR)
	awk 'NR == FNR { if ($$1 == "PIN") pin = $$2; if ($$1 == "RECT" && pin == "m_axis_tdata[10]") first = $$0; \
	  if ($$1 == "RECT" && pin == "m_axis_tdata[11]") second = $$0; next } \
	  $$1 == "PIN" { pin = $$2 } $$1 == "RECT" && pin == "m_axis_tdata[10]" { $$0 = second } \
	  $$1 == "RECT" && pin == "m_axis_tdata[11]" { $$0 = first } { print }' $< $< > $(SELFTEST_DIR)/pins_exchanged.lef
	@cmp -s $< $(SELFTEST_DIR)/pins_exchanged.lef && { echo "selftest-lef: the pins were not exchanged"; exit 1; } || true
	$(call expect_check_failure,check-lef,pins_exchanged,LEF FAIL pins: m_axis_tdata.10. is on M5 at,CHECK_LEF=$(SELFTEST_DIR)/pins_exchanged.lef)
	awk '$$1 == "SIZE" { width = $$2; height = $$4 } $$1 == "OBS" { obstruction = 1 } { print } \
	  obstruction && $$1 == "LAYER" && $$2 == "M9" { print "     RECT  0 0 " width " " height " ;" }' $< > $(SELFTEST_DIR)/supply_blocked.lef
	@cmp -s $< $(SELFTEST_DIR)/supply_blocked.lef && { echo "selftest-lef: M9 was not blocked"; exit 1; } || true
	@test "$$($(LEF_SUPPLY_SHAPES) $<)" -gt 0 || { echo "selftest-lef: the abstract has no supply pin shape on M9"; exit 1; }
	$(call expect_check_failure,check-lef,supply_blocked,LEF FAIL obstructions: $$($(LEF_SUPPLY_SHAPES) $<) supply pin shapes on M9 lie under an obstruction,CHECK_LEF=$(SELFTEST_DIR)/supply_blocked.lef)

# LENGTH_COUNT at its limit, through the ports
# The bench sends about 65,600 one-beat packets and takes the 21,860 bursts of their windows,
# some six million cycles, which the testbench's runs have no time for.
CHECK_LENGTH_DIR    ?= $(CHECKS_DIR)/length_saturation

.PHONY: check-length-saturation selftest-length-saturation
checks: check-length-saturation
checks-selftest: selftest-length-saturation

check-length-saturation: $(CHECK_RTL_FILES) tb/reg_master.sv checks/length_saturation_tb.sv
	@mkdir -p $(CHECK_LENGTH_DIR)
	$(VERILATOR) $(BENCH_VFLAGS) --top-module length_saturation_tb -Mdir $(CHECK_LENGTH_DIR)/obj \
	  $(CHECK_RTL_FILES) $(CHECK_RTL_MODELS) tb/reg_master.sv checks/length_saturation_tb.sv \
	  > $(CHECK_LENGTH_DIR)/build.log 2>&1 \
	  || { tail -20 $(CHECK_LENGTH_DIR)/build.log; echo "LENGTH SATURATION FAIL the bench did not build"; exit 1; }
	start=$$(date +%s.%N); \
	  $(CHECK_LENGTH_DIR)/obj/Vlength_saturation_tb > $(CHECK_LENGTH_DIR)/sim.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep -h '^length saturation\|^FIGURE\|^LENGTH SATURATION' $(CHECK_LENGTH_DIR)/sim.log; \
	  printf 'length saturation: the run took %.1f s\n' $$seconds; \
	  [ $$status = 0 ] && [ "$$(grep -v '^- ' $(CHECK_LENGTH_DIR)/sim.log | tail -n 1)" = "LENGTH SATURATION PASS" ]

# The length counter without its stop, so that it wraps to 0 at the error after 0xFFFF
selftest-length-saturation:
	@mkdir -p $(SELFTEST_DIR)/rtl_length
	sed 's/if (length_error && !(&length_errors)) begin/if (length_error) begin/' rtl/core_sync.sv \
	  > $(SELFTEST_DIR)/rtl_length/core_sync.sv
	@cmp -s rtl/core_sync.sv $(SELFTEST_DIR)/rtl_length/core_sync.sv && { echo "selftest-length-saturation: the stop was not removed"; exit 1; } || true
	$(call expect_check_failure,check-length-saturation,length_wraps,LENGTH SATURATION FAIL LENGTH_COUNT reads 0x0000 after 65536 length errors,CHECK_RTL_FILES="$(subst rtl/core_sync.sv,$(SELFTEST_DIR)/rtl_length/core_sync.sv,$(RTL_FILES))" CHECK_LENGTH_DIR=$(SELFTEST_DIR)/length_wraps)

# Static drop with the macros at the specification's power scaled to the clk period
# The specification states each macro's power at its own clk period, and a macro draws more at a
# shorter one. The run with the powers as stated must come within CHECK_IR_TOLERANCE percent of
# sign-off's figure, or the check fails, since it would then not measure what sign-off measures.
# The router's own solver read 10.26 mV on release 1.2 where sign-off read 9.108 mV, so OpenROAD
# solves here, on the DEF that the final stage writes beside its database.
CHECK_IR_DB         ?= $(LAYOUT_DIR)/10_final.odb
CHECK_IR_SIGNOFF    ?= build/signoff-full
CHECK_IR_POWER      ?= $(CHECK_IR_SIGNOFF)/power/instances.tsv
CHECK_IR_LIMITS     ?= signoff/tx_ifft.limits.toml
CHECK_IR_DIR        ?= $(CHECKS_DIR)/ir_scaled
CHECK_IR_VOLTS      := 0.7
CHECK_IR_TOLERANCE  := 3

.PHONY: check-ir-scaled selftest-ir-scaled
checks: check-ir-scaled
checks-selftest: selftest-ir-scaled

check-ir-scaled: checks/ir_scaled.py checks/ir_scaled.tcl $(CHECK_IR_DB) $(CHECK_IR_LIMITS) design.json $(SIGNOFF_CONFIG)
	@mkdir -p $(CHECK_IR_DIR)
	rm -f $(CHECK_IR_DIR)/*.voltage.csv
	python3 checks/ir_scaled.py macros --limits $(CHECK_IR_LIMITS) --design design.json --out $(CHECK_IR_DIR)/macros.txt
	for net in VDD VSS; do \
	  IR_LEFS="$(GDS_LEF)" IR_SETRC=$(PLATFORM_DIR)/setRC.tcl IR_DEF=$(basename $(CHECK_IR_DB)).def IR_POWER=$(CHECK_IR_POWER) \
	    IR_MACROS=$(CHECK_IR_DIR)/macros.txt IR_NET=$$net IR_VOLTS=$(CHECK_IR_VOLTS) IR_OUT=$(CHECK_IR_DIR) \
	    $(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit checks/ir_scaled.tcl > $(CHECK_IR_DIR)/$$net.log 2>&1 \
	    || { grep "IR SCALED FAIL" $(CHECK_IR_DIR)/$$net.log || echo "IR SCALED FAIL solver: the run of $$net stopped"; exit 1; } & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^Ohms\|mW on" $(CHECK_IR_DIR)/VDD.log; \
	[ $$status = 0 ]
	python3 checks/ir_scaled.py judge --dir $(CHECK_IR_DIR) --signoff $(CHECK_IR_SIGNOFF) --config $(SIGNOFF_CONFIG) \
	  --volts $(CHECK_IR_VOLTS) --tolerance $(CHECK_IR_TOLERANCE)

# The specification's macro power ten times over, and a power file with a line that cannot be read
selftest-ir-scaled: $(CHECK_IR_LIMITS) $(CHECK_IR_POWER)
	@mkdir -p $(SELFTEST_DIR)
	awk '$$1 ~ /^macro_mw\./ { $$3 = $$3 * 10 } { print }' $(CHECK_IR_LIMITS) > $(SELFTEST_DIR)/ir_limits.toml
	@cmp -s $(CHECK_IR_LIMITS) $(SELFTEST_DIR)/ir_limits.toml && { echo "selftest-ir-scaled: the macro power was not raised"; exit 1; } || true
	awk 'BEGIN { FS = OFS = "\t" } FNR == 2 { $$6 = "none" } { print }' $(CHECK_IR_POWER) > $(SELFTEST_DIR)/ir_power.tsv
	$(call expect_check_failure,check-ir-scaled,ir_macro_power,IR SCALED FAIL VDD: .* over the limit,CHECK_IR_LIMITS=$(SELFTEST_DIR)/ir_limits.toml CHECK_IR_DIR=$(SELFTEST_DIR)/ir_macro_power)
	@grep -q "IR SCALED FAIL agreement" $(SELFTEST_DIR)/ir_macro_power.log \
	  || { echo "check-ir-scaled did not find sign-off's figure out of reach on ir_macro_power"; exit 1; }
	$(call expect_check_failure,check-ir-scaled,ir_power_line,IR SCALED FAIL input: .*ir_power.tsv line 2 cannot be read,CHECK_IR_POWER=$(SELFTEST_DIR)/ir_power.tsv CHECK_IR_DIR=$(SELFTEST_DIR)/ir_power_line)
