# Clock skew and insertion delay of a layout with its clock tree, for each clock and corner
# Environment: CHECK_DB (the database), CHECK_PARASITICS (placement, global_routing or a SPEF
# file), and the layout stages' LAYOUT_DIR, LAYOUT_SDC and LAYOUT_THREADS.
set stage_corners {slow fast}
source [file join [file dirname [info script]] .. flow setup.tcl]

if {![file exists $::env(CHECK_DB)]} {
  puts "CLOCK TREE FAIL no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Register clock pins
# Memories and clock gates are no sinks of the tree that the limit bounds, so they are left out
# of the spread and shown apart.
set block [ord::get_db_block]
proc is_memory {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin] at $corner"
    return {}
  }
  return [list $early $late]
}

# Registers on port paths, as the port budgets count from their mean clock arrival
set port_cells {}
foreach port [get_ports -quiet {s_axis_* m_axis_* reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set clock_limit $clock_max_skew
puts "Register clock arrival in ps, midway between early and late, and the registers on port paths"
puts [format "%-8s %-5s %9s %7s %8s %7s %7s %8s %6s %7s" clock corner registers mean earliest latest spread \
  derated ports offset]
set results {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set port_limit [expr {max(0.05 * $period, 30.0)}]
  set pins {}
  set memories {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[is_memory $pin]} {
      lappend memories $pin
    } else {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "clock $name reaches no register"
    continue
  }
  foreach corner $stage_corners {
    set middles {}
    set earliest {}
    set latest {}
    set port_times {}
    foreach pin $pins {
      set times [arrival $pin $corner]
      if {$times eq ""} {
        continue
      }
      lassign $times early late
      set middle [expr {($early + $late) / 2.0}]
      lappend middles $middle
      lappend earliest $early
      lappend latest $late
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_times $middle
      }
    }
    if {[llength $middles] != [llength $pins]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    set spread [expr {$high - $low}]
    set derated [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
    set port_off [expr {[llength $port_times] ? [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $mean)}}]] : 0.0}]
    puts [format "%-8s %-5s %9d %7.1f %8.1f %7.1f %7.1f %8.1f %6d %7.1f" $name $corner [llength $middles] $mean $low \
      $high $spread $derated [llength $port_times] $port_off]
    foreach memory $memories {
      set times [arrival $memory $corner]
      if {$times ne ""} {
        puts [format "  memory %s at %+.1f ps of the mean" [get_full_name [get_cells -of_objects $memory]] \
          [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 - $mean}]]
      }
    }
    if {$spread > $clock_limit} {
      fail [format "clock %s at %s: registers spread over %.1f ps, the tree's limit is %.1f ps" $name $corner $spread $clock_limit]
    }
    puts [format "FIGURE clock_latency_%s_%s_ps %.1f" $name $corner $mean]
    puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $name $corner $spread]
    puts [format "FIGURE port_register_offset_%s_%s_ps %.1f (the specification's %.2f, judged by sign-off on the routed layout)" \
      $name $corner $port_off $port_limit]
  }
}

# The timer's own reports, at each corner on its own
# report_clock_skew takes every checked pair, clock gates included, and its derates, so its
# figure is shown beside the registers' spread and not held to the tree's limit.
foreach corner $stage_corners {
  puts "Timer's clock skew and latency at $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}

foreach failure $failures {
  puts "CLOCK TREE FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CLOCK TREE PASS"
