# Simulator options of the project's own checks, included by checks/checks.mk

# Every run is four-state from unknown registers, unless it adds CHECK_SIM_RANDOM_START, which
# starts the design's registers from random values in two states as Verilator does.
CHECK_SIM_FLAGS        := --timescale 1ns/1ps --threads 4 --seed 1
CHECK_SIM_NETLIST      := -nospecify
CHECK_SIM_NO_ASSERT    := --no-assert
CHECK_SIM_RANDOM_START := --two-state=random:1 --two-state-module $(TOP)

# $(call check_simulate,FILE LIST,TOP,OPTIONS,LOG)
define check_simulate
$(SIM) sim $(CHECK_SIM_FLAGS) $(3) -f $(1) --top $(2) > $(4) 2>&1
endef
