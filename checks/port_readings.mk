# The router's two readings of the port checks on the hand-off netlist, included by the Makefile
# Each corner is timed once with the router's default, in which inputs of a gate on one signal
# switch together, and once with the hand-off views' setting, in which each switches on its own.
PORT_READINGS_DIR     ?= $(CHECKS_DIR)/port_readings
PORT_READINGS_NETLIST ?= $(HANDOFF_DIR)/tx_ifft.v
PORT_READINGS_SPEF    ?= $(HANDOFF_DIR)/tx_ifft.spef
PORT_READINGS_SDC_DIR ?= $(HANDOFF_DIR)
PORT_READINGS_LIST    ?= checks/port_readings_list.txt
PORT_READINGS_BOUND   ?= 1.0
PORT_READINGS_SLOW    ?= $(PORT_READINGS_DIR)/slow.txt
PORT_READINGS_FAST    ?= $(PORT_READINGS_DIR)/fast.txt
PORT_READINGS_DIFFERENCES ?= $(PORT_READINGS_DIR)/differences.txt
PORT_READINGS_SELFTEST := $(SELFTEST_DIR)/port_readings

.PHONY: check-port-readings selftest-port-readings
checks: check-port-readings
checks-selftest: selftest-port-readings

# $(call port_readings_rule,CORNER)
define port_readings_rule
$(PORT_READINGS_DIR)/$(1).txt: checks/port_readings.tcl checks/liberty.tcl flow/settings.tcl $(HANDOFF_TIMING) \
    $(PORT_READINGS_NETLIST) $(PORT_READINGS_SPEF) $(call boundary_sdc,$(PORT_READINGS_SDC_DIR),func,$(1))
	mkdir -p $$(@D)
	PORT_READINGS_CORNER=$(1) PORT_READINGS_NETLIST=$(PORT_READINGS_NETLIST) PORT_READINGS_SPEF=$(PORT_READINGS_SPEF) \
	  PORT_READINGS_SDC=$(call boundary_sdc,$(PORT_READINGS_SDC_DIR),func,$(1)) PORT_READINGS_TIMING=$(HANDOFF_TIMING) \
	  PORT_READINGS_OUT=$$@.part PORT_READINGS_THREADS=1 $(PNR_EXE) -no_init -exit checks/port_readings.tcl \
	  > $$(@D)/$(1).log 2>&1 || { tail -5 $$(@D)/$(1).log; echo "PORT READINGS FAIL $(1): the router's timing did not run"; exit 1; }
	mv $$@.part $$@
endef

$(foreach corner,slow fast,$(eval $(call port_readings_rule,$(corner))))

check-port-readings: $(PORT_READINGS_DIR)/slow.txt $(PORT_READINGS_DIR)/fast.txt
	python3 checks/port_readings.py --bound $(PORT_READINGS_BOUND) --list $(PORT_READINGS_LIST) \
	  --reading slow=$(PORT_READINGS_SLOW) --reading fast=$(PORT_READINGS_FAST) --out $(PORT_READINGS_DIFFERENCES)

# Broken inputs
# The joined netlist puts a second input of the first gate behind s_axis_tdata[113] onto the
# port's net. Its run takes a list that accepts every difference of the netlist as built, each
# with the causes named on its path, so that only the join can fail it.
# The ready netlist moves the first of the shared inputs of the gate named on the hold path of
# s_axis_tready onto the net of the second, which leaves a listed port with a gate of another
# cause (one net on two inputs), and must fail against the list as it stands. So must a reading
# of that port with no gate named on its path, and a list line with an unknown cause.
selftest-port-readings: $(PORT_READINGS_NETLIST) $(PORT_READINGS_DIR)/slow.txt $(PORT_READINGS_DIR)/fast.txt
	@mkdir -p $(PORT_READINGS_SELFTEST) $(SELFTEST_DIR)
	python3 checks/port_readings.py --bound $(PORT_READINGS_BOUND) --list $(PORT_READINGS_LIST) \
	  --reading slow=$(PORT_READINGS_DIR)/slow.txt --reading fast=$(PORT_READINGS_DIR)/fast.txt \
	  --out $(PORT_READINGS_SELFTEST)/differences.txt > /dev/null || true
	awk -v bound=$(PORT_READINGS_BOUND) 'NR > 1 && $$6 + 0.01 > bound && $$7 != "-" { \
	  causes = $$7; gsub(/\([^)]*\)/, "", causes); count = split(causes, gates, ","); joined = ""; split("", seen); \
	  for (i = 1; i <= count; i++) { sub(/:.*/, "", gates[i]); if (!(gates[i] in seen)) joined = joined (joined == "" ? "" : "+") gates[i]; seen[gates[i]] = 1 } \
	  print $$3, $$2, $$1, $$6 + 0.05, joined, "as built" }' \
	  $(PORT_READINGS_SELFTEST)/differences.txt > $(PORT_READINGS_SELFTEST)/accepted.txt
	python3 checks/port_readings_join.py --port 's_axis_tdata[113]' $(PORT_READINGS_NETLIST) $(PORT_READINGS_SELFTEST)/joined.v
	gate=$$(awk '$$1 == "slow" && $$2 == "hold" && $$3 == "s_axis_tready" { split($$7, parts, /[:()]/); print parts[2], parts[4] }' \
	  $(PORT_READINGS_SELFTEST)/differences.txt); \
	  test -n "$$gate" || { echo "selftest-port-readings: no difference of s_axis_tready hold at slow"; exit 1; }; \
	  python3 checks/port_readings_join.py --gate $${gate%% *} --pins $${gate#* } $(PORT_READINGS_NETLIST) $(PORT_READINGS_SELFTEST)/ready.v
	awk '$$1 == "s_axis_tready" && $$2 == "hold" { $$5 = "-" } { print }' $(PORT_READINGS_DIR)/slow.txt > $(PORT_READINGS_SELFTEST)/no_gates.txt
	head -n 1 $(PORT_READINGS_DIR)/slow.txt > $(PORT_READINGS_SELFTEST)/unparsed.txt
	echo "s_axis_tdata[0] hold 12.5" >> $(PORT_READINGS_SELFTEST)/unparsed.txt
	tail -n +2 $(PORT_READINGS_DIR)/slow.txt >> $(PORT_READINGS_SELFTEST)/unparsed.txt
	head -n -1 $(PORT_READINGS_DIR)/fast.txt > $(PORT_READINGS_SELFTEST)/cut.txt
	{ cat $(PORT_READINGS_LIST); echo "s_axis_tdata[*] hold slow list of causes"; } > $(PORT_READINGS_SELFTEST)/bad_list.txt
	{ cat $(PORT_READINGS_LIST); echo "s_axis_tdata[*] hold slow 2.0 signal any shared input"; } > $(PORT_READINGS_SELFTEST)/bad_cause.txt
	$(call expect_check_failure,check-port-readings,port_readings_joined,PORT READINGS FAIL .* s_axis_tdata\[113\] hold,PORT_READINGS_NETLIST=$(PORT_READINGS_SELFTEST)/joined.v PORT_READINGS_DIR=$(PORT_READINGS_SELFTEST)/joined PORT_READINGS_LIST=$(PORT_READINGS_SELFTEST)/accepted.txt)
	$(call expect_check_failure,check-port-readings,port_readings_ready,PORT READINGS FAIL slow s_axis_tready hold: .* shared inputs on the path: net:.* listed at .* for register-inverse.* not for net,PORT_READINGS_NETLIST=$(PORT_READINGS_SELFTEST)/ready.v PORT_READINGS_DIR=$(PORT_READINGS_SELFTEST)/ready)
	$(call expect_check_failure,check-port-readings,port_readings_no_gates,PORT READINGS FAIL slow s_axis_tready hold: .* no gate on the path shares inputs,PORT_READINGS_SLOW=$(PORT_READINGS_SELFTEST)/no_gates.txt PORT_READINGS_DIFFERENCES=$(PORT_READINGS_SELFTEST)/no_gates_differences.txt)
	$(call expect_check_failure,check-port-readings,port_readings_corner,PORT READINGS FAIL: .* so there are no readings at fast,PORT_READINGS_FAST=$(PORT_READINGS_SLOW))
	$(call expect_check_failure,check-port-readings,port_readings_file,PORT READINGS FAIL: cannot read,PORT_READINGS_FAST=$(PORT_READINGS_SELFTEST)/missing.txt)
	$(call expect_check_failure,check-port-readings,port_readings_line,PORT READINGS FAIL: .*unparsed line,PORT_READINGS_SLOW=$(PORT_READINGS_SELFTEST)/unparsed.txt)
	$(call expect_check_failure,check-port-readings,port_readings_cut,PORT READINGS FAIL: .* has no end line,PORT_READINGS_FAST=$(PORT_READINGS_SELFTEST)/cut.txt)
	$(call expect_check_failure,check-port-readings,port_readings_list,PORT READINGS FAIL: .*limit list is not a number,PORT_READINGS_LIST=$(PORT_READINGS_SELFTEST)/bad_list.txt)
	$(call expect_check_failure,check-port-readings,port_readings_list_cause,PORT READINGS FAIL: .*cause signal is not one of,PORT_READINGS_LIST=$(PORT_READINGS_SELFTEST)/bad_cause.txt)
