# Simulator and prover of the project's own checks, included by checks/checks.mk

# Every run is four-state from unknown registers.
CHECK_SIM_FLAGS   := --timescale 1ns/1ps --threads 4 --seed 1
CHECK_SIM_NETLIST := -nospecify

# $(call check_simulate,FILE LIST,TOP,OPTIONS,LOG)
define check_simulate
$(SIM) sim $(CHECK_SIM_FLAGS) $(3) -f $(1) --top $(2) > $(4) 2>&1
endef

# k-induction of a checker's assertions, every input free
PROVE_INDUCTION := tools/prove_induction.sh
