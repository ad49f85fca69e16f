# Port timing of tx_ifft at one corner and mode, from the routed netlist with its parasitics or
# from the hand-off timing model in a top that holds the block as one instance, under the
# boundary SDC of the mode and corner. Writes one line a port and check: PORT CHECK SLACK_PS
# KIND, with "none" where no path reaches the port and KIND "bound" where a set_max_delay or
# set_min_delay sets the worst path's required time, else "check".
# Environment: HANDOFF_VIEW (netlist or model), HANDOFF_CORNER (slow or fast), HANDOFF_SDC,
# HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_MODEL, HANDOFF_WRAPPER, HANDOFF_OUT
source [file join [file dirname [info script]] liberty.tcl]
set_thread_count $::env(HANDOFF_THREADS)
set view $::env(HANDOFF_VIEW)

if {$view eq "netlist"} {
  read_kit_liberty $::env(HANDOFF_CORNER) 1
  read_verilog $::env(HANDOFF_NETLIST)
  link_design tx_ifft
} elseif {$view eq "model"} {
  read_kit_liberty $::env(HANDOFF_CORNER) 0
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_top
} else {
  error "HANDOFF MODEL FAIL: unknown view $view"
}

# Port constraints
# Both views read the boundary SDC of the corner, the one the model is written from. Both
# propagate the clocks: the netlist through its tree, the model through its clock tree path arcs.
read_sdc $::env(HANDOFF_SDC)

# The parasitics come after the constraints, since a load set later is timed wrongly until
# they are read again.
if {$view eq "netlist"} {
  read_spef $::env(HANDOFF_SPEF)
}

# Timed as the views are written, each input of a gate on its own
if {[info exists ::env(HANDOFF_TIMING)] && $::env(HANDOFF_TIMING) ne ""} {
  source $::env(HANDOFF_TIMING)
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# Worst slack from each input and to each output
set out [open $::env(HANDOFF_OUT) w]
set ports 0
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
    set slack none
    set kind check
    foreach end $ends {
      set value [get_property $end slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
        set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
      }
    }
    puts $out "$name $check $slack $kind"
  }
  incr ports
}
close $out
puts "Hand-off timing: $ports ports of the $view view at $::env(HANDOFF_CORNER) under $::env(HANDOFF_SDC) written to $::env(HANDOFF_OUT)"
