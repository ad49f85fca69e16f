# Summation slack and route margin of one layout stage (REPORT_STAGE: 7_cts or 8_global_route)
set stage_corners {slow fast}
source [file join [file dirname [info script]] .. setup.tcl]
set stage $::env(REPORT_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_constraints
if {$stage eq "7_cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
report_corners

proc cell_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc place_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.1f, %.1f)" [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc report_worst {label paths} {
  if {[llength $paths] == 0} {
    error "report: no path for $label"
  }
  foreach path $paths {
    set start [cell_of [get_property $path startpoint]]
    set end [cell_of [get_property $path endpoint]]
    puts [format "%s: %+.1f ps, %s %s to %s %s" $label [get_property $path slack] \
      $start [place_of $start] $end [place_of $end]]
  }
}

# Paths into the summation at SS
proc report_summation {wires} {
  set summation_ends [get_pins -hierarchical u_summation.*/D]
  set read_registers [get_cells -hierarchical u_engine.u_bank_mux.read_data*]
  report_worst "Summation worst, $wires" [find_timing_paths -path_delay max -scene slow \
    -to $summation_ends -group_path_count 3 -endpoint_path_count 1]
  report_worst "Bank read data to summation, $wires" [find_timing_paths -path_delay max -scene slow \
    -from $read_registers -to $summation_ends -group_path_count 3 -endpoint_path_count 1]
}

if {$stage eq "7_cts"} {
  report_summation "placement estimates"
  report_checks -path_delay max -scene slow -from [get_cells -hierarchical u_engine.u_bank_mux.read_data*] \
    -to [get_pins -hierarchical u_summation.*/D] -fields {cap fanout} -format full

  # The global route stage's first route, before its repair
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_corners
  report_summation "first global routes"
} else {
  report_summation "global routes after repair"
}

# Route margin
# The netlist is routed once more with about one track less on every gcell edge (an
# adjustment of 0.33 in place of 0.25). What overflows then was within one track of capacity,
# give or take the detours the router finds.
set_global_routing_layer_adjustment $signal_layers 0.33
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/${stage}_probe_congestion.rpt
set messages [utl::teeStringEnd]
if {![regexp {(\d+) gcell edges exceed the adjusted capacity} $messages -> overflow]} {
  set overflow 0
}
puts "Probe at adjustment 0.33: $overflow gcell edges overflow"
