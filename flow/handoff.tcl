# Views of the routed tx_ifft for the level above: timing model of one corner, and at the
# slow corner also the abstract LEF and the netlist without physical cells
# Environment: HANDOFF_CORNER, HANDOFF_DIR and HANDOFF_SDC
set stage_corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
load_stage 10_final
set handoff_dir $::env(HANDOFF_DIR)

# The constraints come from a copy without set_driving_cell, since a driver on the clock port
# would be counted into every arc of the model, and without on-chip variation and clock
# uncertainty, which the level above applies itself (flow/flow.mk).
set ::env(LAYOUT_SDC) $::env(HANDOFF_SDC)
set ::clock_tree_built 1
read_constraints
read_spef $layout_dir/10_final.spef

set suffix [dict get $corner_libraries $::env(HANDOFF_CORNER)]
write_timing_model -library_name tx_ifft_[string tolower $suffix] -cell_name tx_ifft \
  $handoff_dir/tx_ifft_[string tolower $suffix].lib
# The slack printed here counts every input with an ideal transition, since the copy has no
# driving cell, so hold from a port reads shorter than sign-off's, which drives the ports
# with the specification's cell: on the routed block of commit 1fd6cf9, -6.3 ps at SS from
# scan_in[12]. The level above times those ports with its own drivers.
report_corners

if {$::env(HANDOFF_CORNER) eq "slow"} {
  write_abstract_lef $handoff_dir/tx_ifft.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $handoff_dir/tx_ifft.v
}
