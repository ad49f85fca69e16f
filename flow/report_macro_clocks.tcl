# Clock arrival at each macro against the mean of the clk registers, at one corner of one
# layout stage, with the stage's wires estimated from placement. A macro clocked before the
# registers that launch its inputs needs less hold padding there, one clocked after more.
# Environment: REPORT_STAGE, REPORT_CORNER (slow or fast), REPORT_FILE
set stage_corners [list $::env(REPORT_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(REPORT_STAGE)
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "clk"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  error "no clk register found in $::env(REPORT_STAGE)"
}
set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set out [open $::env(REPORT_FILE) w]
puts $out [format "%s at %s: %d clk registers, mean arrival %.1f ps (%.1f to %.1f)" $::env(REPORT_STAGE) \
  $::env(REPORT_CORNER) [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
set macros 0
foreach inst [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]
  puts $out [format "%-28s %7.1f ps  %+6.1f ps against the mean" [get_full_name $inst] $arrival [expr {$arrival - $mean}]]
  incr macros
}
close $out
if {$macros == 0} {
  error "no macro found in $::env(REPORT_STAGE)"
}
puts [exec cat $::env(REPORT_FILE)]
