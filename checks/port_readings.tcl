# Both readings of every port check of the hand-off netlist at one corner, functional mode
source [file join [file dirname [info script]] liberty.tcl]
set_thread_count $::env(PORT_READINGS_THREADS)
read_kit_liberty $::env(PORT_READINGS_CORNER) 1
read_verilog $::env(PORT_READINGS_NETLIST)
link_design tx_ifft
read_sdc $::env(PORT_READINGS_SDC)
read_spef $::env(PORT_READINGS_SPEF)

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend ports $port
  }
}

# The signal behind a net, through buffers and inverters, and the inverters on the way
proc signal_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} break
    set input_net [get_nets -quiet -of_objects $input]
    if {![llength $input_net]} break
    set net $input_net
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
  }
  return [list $net $inversions]
}

# What drives a signal
proc signal_source {net} {
  set port [get_ports -quiet -of_objects $net]
  if {[llength $port] && [get_property [lindex $port 0] direction] eq "input"} {
    return port
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    return undriven
  }
  set cell [get_cells -of_objects [lindex $driver 0]]
  if {[get_property [get_property $cell liberty_cell] is_memory]} {
    return memory
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  return gate
}

# Input groups of a gate that the router reads as switching together, which changes the gate's
# delay and slew also from its other inputs: two inputs on one net ("net"), or one signal on
# inputs of different nets, named by its source and by whether it reaches one of them inverted
# ("register-inverse") or all through buffers ("gate-buffered").
proc trace_gate {cell} {
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] < 2} {
    return {}
  }
  set by_net [dict create]
  set by_signal [dict create]
  set roots [dict create]
  foreach input $inputs {
    set net [get_nets -quiet -of_objects $input]
    if {![llength $net]} continue
    set pin [get_property $input lib_pin_name]
    set net_name [get_full_name $net]
    dict lappend by_net $net_name $pin
    lassign [signal_root $net] root inversions
    set root_name [get_full_name $root]
    dict set roots $root_name $root
    dict lappend by_signal $root_name [list $pin $net_name [expr {$inversions % 2}]]
  }

  set groups [dict create]
  dict for {net_name pins} $by_net {
    if {[llength $pins] > 1} {
      dict lappend groups net [join [lsort $pins] /]
    }
  }
  dict for {root_name members} $by_signal {
    set nets [lsort -unique [lmap member $members {lindex $member 1}]]
    if {[llength $nets] < 2} continue
    set parities [lsort -unique [lmap member $members {lindex $member 2}]]
    set relation [expr {[llength $parities] > 1 ? "inverse" : "buffered"}]
    set pins [lsort [lmap member $members {lindex $member 0}]]
    dict lappend groups [signal_source [dict get $roots $root_name]]-$relation [join $pins /]
  }

  set gates {}
  dict for {kind shared} $groups {
    lappend gates "$kind:[get_full_name $cell]([get_property $cell ref_name]:[join $shared ,])"
  }
  return $gates
}

# Both readings pass mostly the same gates, so each gate is traced once.
set traced_gates [dict create]
proc shared_inputs {path_end} {
  global traced_gates
  set gates {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $traced_gates $name]} {
      dict set traced_gates $name [trace_gate $cell]
    }
    lappend gates {*}[dict get $traced_gates $name]
  }
  return $gates
}

# Worst slack of each port and check, with the joined gates on its path
proc read_ports {ports} {
  set readings [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set slack none
      set gates {}
      foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint] {
        set value [get_property $end slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
          set gates [shared_inputs $end]
        }
      }
      dict set readings $name $check [list $slack $gates]
    }
  }
  return $readings
}

# The router's default first, then each input on its own as the hand-off views are written
set joint [read_ports $ports]
source $::env(PORT_READINGS_TIMING)
set own [read_ports $ports]

set out [open $::env(PORT_READINGS_OUT) w]
puts $out "corner $::env(PORT_READINGS_CORNER)"
dict for {name checks} $joint {
  dict for {check reading} $checks {
    lassign $reading joint_slack joint_gates
    lassign [dict get $own $name $check] own_slack own_gates
    set gates [lsort -unique [concat $joint_gates $own_gates]]
    puts $out "$name $check $joint_slack $own_slack [expr {[llength $gates] ? [join $gates ,] : "-"}]"
  }
}
puts $out "end [dict size $joint] ports"
close $out
puts "Port readings: [dict size $joint] ports at $::env(PORT_READINGS_CORNER), [dict size $traced_gates] gates traced, written to $::env(PORT_READINGS_OUT)"
