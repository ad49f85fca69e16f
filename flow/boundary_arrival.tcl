# Mean clock arrival at the registers of the routed tx_ifft at one corner, for the boundary SDC
# Environment: HANDOFF_CORNER, BOUNDARY_RAW (the mode's constraints as written by the timer),
# BOUNDARY_ARRIVAL
set stage_corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
load_stage 10_final

# Clocks and case analysis only
# The boundary SDC drives no port, and the mode's driving cell on a clock port moves every
# register's arrival by its slew (19 ps at SS), so the mean is taken without it.
set raw [open $::env(BOUNDARY_RAW)]
set clocks_only $::env(BOUNDARY_ARRIVAL).sdc
set out [open $clocks_only w]
foreach line [split [read $raw] \n] {
  if {[regexp {^(create_clock|create_generated_clock|set_propagated_clock|set_case_analysis) } $line]} {
    puts $out $line
  }
}
close $raw
close $out
set ::env(LAYOUT_SDC) $clocks_only
set ::clock_tree_built 1
read_constraints
read_spef $layout_dir/10_final.spef

# Sinks as sign-off counts them
# Rising-edge registers, midway between early and late arrival, without the memories and the
# clock gates, whose outputs are clocks.
set corner $::env(HANDOFF_CORNER)
set out [open $::env(BOUNDARY_ARRIVAL) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set clock_outputs [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]
    if {1 in $clock_outputs} {
      continue
    }
    set time [pin_arrival $pin $corner]
    if {$time eq ""} {
      error "boundary arrival: no rising arrival of $name at [get_full_name $pin]"
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "boundary arrival: clock $name reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%s %s %d %.1f %.1f %.1f" $name $corner [llength $times] $mean \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}
close $out
