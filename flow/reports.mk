# Reports on the routed layout, included by flow/flow.mk
# They read the layout as it stands in LAYOUT_DIR and never rebuild it, so run them after
# make finish. A missing view stops them.

REPORTS_DIR    ?= build/reports
REPORT_THREADS ?= 2
REPORT_ENV      = $(LAYOUT_ENV) LAYOUT_THREADS=$(REPORT_THREADS) REPORT_DIR=$(REPORTS_DIR) \
  $(if $(REPORT_SPEF),REPORT_SPEF=$(REPORT_SPEF))

.PHONY: report-memory-paths report-memory-paths-test report-clock-gating report-clock-gating-test

# Memory paths at SS and FF, and the macros' delay margins
report-memory-paths:
	@mkdir -p $(REPORTS_DIR)
	$(REPORT_ENV) $(PNR_EXE) -no_init -exit -log $(REPORTS_DIR)/memory_paths.log flow/report_memory_paths.tcl \
	  > /dev/null 2>&1; status=$$?; \
	  grep -h '^MEMORY PATHS\|^FIGURE' $(REPORTS_DIR)/memory_paths.log || tail -5 $(REPORTS_DIR)/memory_paths.log; \
	  [ $$status = 0 ] && grep -q '^MEMORY PATHS PASS' $(REPORTS_DIR)/memory_paths.log

# Flops behind a clock gate, per unit
report-clock-gating:
	@mkdir -p $(REPORTS_DIR)
	python3 flow/report_clock_gating.py $(LAYOUT_DIR)/10_final.v --groups $(REPORTS_DIR)/clock_gating_registers.txt \
	  > $(REPORTS_DIR)/clock_gating.txt; status=$$?; cat $(REPORTS_DIR)/clock_gating.txt; exit $$status

# Each report is fed an input broken in one way and must fail on it with the message given.
# $(call expect_report_failure,TARGET,CASE,MESSAGE,VARIABLES)
define expect_report_failure
	@if $(MAKE) --no-print-directory $(1) $(4) > $(REPORTS_DIR)/broken/$(2).log 2>&1; then \
	  echo "$(1) passed $(2), which is broken"; exit 1; fi
	@grep -q "$(3)" $(REPORTS_DIR)/broken/$(2).log || { echo "$(1) failed $(2) for another reason"; \
	  tail -5 $(REPORTS_DIR)/broken/$(2).log; exit 1; }
	@echo "$(1) fails on $(2), as it must: $$(grep -m 1 "$(3)" $(REPORTS_DIR)/broken/$(2).log)"
endef

# A missing parasitics file, a line of it that is no SPEF, a file without its first net, and
# a false path that empties the twiddle memory's read group
report-memory-paths-test:
	@mkdir -p $(REPORTS_DIR)/broken/constraints
	sed '0,/^\*D_NET/s/^\*D_NET/this line is no SPEF\n&/' $(LAYOUT_DIR)/10_final.spef > $(REPORTS_DIR)/broken/unparsed.spef
	sed '0,/^\*END$$/{/^\*D_NET/,/^\*END$$/d}' $(LAYOUT_DIR)/10_final.spef > $(REPORTS_DIR)/broken/unannotated.spef
	cp $(LAYOUT_CONSTRAINTS) $(REPORTS_DIR)/broken/constraints
	echo 'set_false_path -from [get_cells u_twiddle.u_macro]' >> $(REPORTS_DIR)/broken/constraints/$(notdir $(LAYOUT_SDC))
	$(call expect_report_failure,report-memory-paths,missing_spef,MEMORY PATHS FAIL no file,REPORTS_DIR=$(REPORTS_DIR)/broken/missing_spef REPORT_SPEF=$(REPORTS_DIR)/broken/none.spef)
	$(call expect_report_failure,report-memory-paths,unparsed_spef,MEMORY PATHS FAIL parasitics,REPORTS_DIR=$(REPORTS_DIR)/broken/unparsed_spef REPORT_SPEF=$(REPORTS_DIR)/broken/unparsed.spef)
	$(call expect_report_failure,report-memory-paths,unannotated_net,MEMORY PATHS FAIL parasitics: 1 loaded drivers have no wire,REPORTS_DIR=$(REPORTS_DIR)/broken/unannotated_net REPORT_SPEF=$(REPORTS_DIR)/broken/unannotated.spef)
	$(call expect_report_failure,report-memory-paths,empty_group,MEMORY PATHS FAIL group u_twiddle_read has no endpoint,REPORTS_DIR=$(REPORTS_DIR)/broken/empty_group LAYOUT_SDC=$(REPORTS_DIR)/broken/constraints/$(notdir $(LAYOUT_SDC)))

# A missing netlist, a line of it that is no netlist, and a netlist without flops
report-clock-gating-test:
	@mkdir -p $(REPORTS_DIR)/broken/unparsed $(REPORTS_DIR)/broken/empty
	sed '0,/^ wire /s/^ wire / wires /' $(LAYOUT_DIR)/10_final.v > $(REPORTS_DIR)/broken/unparsed/10_final.v
	printf 'module tx_ifft (clk);\n input clk;\nendmodule\n' > $(REPORTS_DIR)/broken/empty/10_final.v
	$(call expect_report_failure,report-clock-gating,missing_netlist,CLOCK GATING FAIL no file,REPORTS_DIR=$(REPORTS_DIR)/broken/missing_netlist LAYOUT_DIR=$(REPORTS_DIR)/broken/none)
	$(call expect_report_failure,report-clock-gating,unparsed_netlist,CLOCK GATING FAIL .* unparsed line,REPORTS_DIR=$(REPORTS_DIR)/broken/unparsed_netlist LAYOUT_DIR=$(REPORTS_DIR)/broken/unparsed)
	$(call expect_report_failure,report-clock-gating,empty_netlist,CLOCK GATING FAIL .*: no flops,REPORTS_DIR=$(REPORTS_DIR)/broken/empty_netlist LAYOUT_DIR=$(REPORTS_DIR)/broken/empty)
