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

# The signal behind a net, through buffers and inverters
proc signal_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} break
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} break
    set net [get_nets -quiet -of_objects $input]
    if {![llength $net]} break
  }
  return [get_full_name $net]
}

# Gates on a path with two inputs on one net ("net") or, through buffers and inverters, on
# one signal ("signal"). The router reads either as switching together, which changes the
# gate's delay and slew also from its other inputs.
proc trace_gate {cell} {
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] < 2} {
    return {}
  }
  set by_net [dict create]
  set by_signal [dict create]
  foreach input $inputs {
    set net [get_nets -quiet -of_objects $input]
    if {![llength $net]} continue
    set name [get_property $input lib_pin_name]
    dict lappend by_net [get_full_name $net] $name
    dict lappend by_signal [signal_root $net] $name
  }
  foreach {kind groups} [list net $by_net signal $by_signal] {
    set shared [lmap {key pins} $groups { expr {[llength $pins] > 1 ? [join [lsort $pins] /] : [continue]} }]
    if {[llength $shared]} {
      return [list "$kind:[get_full_name $cell]([get_property $cell ref_name]:[join $shared ,])"]
    }
  }
  return {}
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
