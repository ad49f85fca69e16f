# Constraints of one mode as the timer holds them on the routed tx_ifft, and its ports
# Environment: LAYOUT_SDC (the mode's constraints), BOUNDARY_RAW, BOUNDARY_PORTS
set stage_corners {slow}
source [file join [file dirname [info script]] setup.tcl]
load_stage 10_final
set ::clock_tree_built 1
read_constraints
read_spef $layout_dir/10_final.spef

# The timer writes every constraint with its numbers and objects resolved, scan port budgets
# and reference pins included.
write_sdc -no_timestamp -digits 4 $::env(BOUNDARY_RAW)

set out [open $::env(BOUNDARY_PORTS) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {input output inout}} {
    puts $out "[get_full_name $port] $direction"
  }
}
close $out
