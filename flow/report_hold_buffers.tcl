# Hold buffers of one layout stage by the class of the endpoint they delay
# Environment: REPORT_STAGE (a stage name such as 7_cts), REPORT_FILE
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(REPORT_STAGE)
set block [ord::get_db_block]

# A hold buffer is known by its name. Its class comes from the pins at the end of its run of
# hold buffers: a scan input, a memory pin, an output port or any other register pin. A run
# that starts at an input port counts as a port path whatever it ends at.
proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    return memory
  }
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  return functional
}

# The first input pin of a cell
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driven_from_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![is_hold_buffer $driver] && ![string match BUF* $master] && ![string match input* [$driver getName]]} {
      return 0
    }
    set input [input_iterm $driver]
    set net [$input getNet]
  }
  return 0
}

# The unit of an endpoint is its instance path without the register's own name or indices.
proc endpoint_unit {inst} {
  set path {}
  foreach part [lrange [split [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {}] .] 0 end-1] {
    lappend path $part
  }
  return [expr {[llength $path] ? [join $path .] : "top"}]
}

# Registers, latches, clock gates and macros end a trace through the logic; a functional run
# that ends at a gate is followed on to the registers behind that gate, and back from its input
# to the registers that launch it, so that each run is named by its launching and capturing
# units.
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc register_unit {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [endpoint_unit $inst]}]
}

# Units of the registers, macros and input ports that a net's value comes from, up to depth gates back
proc source_units {net depth} {
  set units {}
  set frontier [list $net]
  set seen [dict create]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend units "port [$bterm getName]"
        }
      }
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL"} {
        continue
      }
      if {[is_sequential $driver]} {
        lappend units [register_unit $driver]
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  if {[llength $frontier]} {
    lappend units "deeper than $depth gates"
  }
  return [lsort -unique [lmap unit $units {regsub {^port (\S+?)\[[0-9]+\]$} $unit {port \1}}]]
}

# Units of the registers and macros that the loads of a list of pins lead to, through gates
proc sink_units {iterms depth} {
  set units {}
  set frontier $iterms
  set seen [dict create]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach iterm $frontier {
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_sequential $inst]} {
        lappend units [register_unit $inst]
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$output getNet] getBTerms]]} {
          lappend units "output port"
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend next $load
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $frontier]} {
    lappend units "deeper than $depth gates"
  }
  return [lsort -unique $units]
}

set counts [dict create scan 0 memory 0 port 0 functional 0 mixed 0]
set functional_paths [dict create]
set traced [dict create port 0 memory 0 functional 0 mixed 0 undetermined 0]
set port_sides [dict create input 0 output 0]
set memory_units [dict create]
set functional_units [dict create]
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr buffers

  # Follow the run of hold buffers downstream
  set classes {}
  set units {}
  set loads {}
  set frontier [list $inst]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      foreach iterm [$buffer getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          lappend classes port
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[is_hold_buffer $load_inst]} {
            if {![dict exists $seen [$load_inst getName]]} {
              dict set seen [$load_inst getName] 1
              lappend next $load_inst
            }
          } else {
            lappend classes [endpoint_class $load]
            lappend units [endpoint_unit $load_inst]
            lappend loads $load
          }
        }
      }
    }
    set frontier $next
  }

  set input [input_iterm $inst]
  if {[driven_from_port [$input getNet]]} {
    set classes port
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 0} {
    error "hold buffer [$inst getName] drives nothing"
  }
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict incr counts $class
  if {$class eq "memory"} {
    foreach unit [lsort -unique $units] {
      dict incr memory_units $unit
    }
  }
  if {$class eq "port"} {
    dict incr port_sides [expr {[driven_from_port [$input getNet]] ? "input" : "output"}]
  }
  if {$class eq "functional"} {
    foreach unit [lsort -unique $units] {
      dict incr functional_units $unit
    }
    # Launching and capturing units, traced through up to six gates each way; a buffer whose
    # input comes from another hold buffer takes the units of the run's first buffer.
    set first $inst
    while {1} {
      set driver [[input_iterm $first] getNet]
      set driver_inst [$driver getFirstDriverInst]
      if {$driver_inst eq "NULL" || ![is_hold_buffer $driver_inst]} {
        break
      }
      set first $driver_inst
    }
    set first_input [input_iterm $first]
    set sources [source_units [$first_input getNet] 6]
    set sinks [sink_units $loads 6]
    dict incr functional_paths "[join $sources {, }] -> [join $sinks {, }]"

    # The class of the registers, macros or ports behind the gates
    set behind {}
    foreach sink $sinks {
      lappend behind [expr {$sink eq "output port" ? "port" : [string match *.u_macro $sink] ? "memory" :
                            [string match deeper* $sink] ? "undetermined" : "functional"}]
    }
    set behind [lsort -unique $behind]
    if {[llength $behind] == 1 && [lindex $behind 0] in {port memory}} {
      dict incr traced [lindex $behind 0]
    } elseif {[llength $sources] && [llength [lsearch -all -inline -not -glob $sources "port *"]] == 0} {
      dict incr traced port
    } elseif {"undetermined" in $behind} {
      dict incr traced undetermined
    } elseif {[llength $behind] == 1} {
      dict incr traced functional
    } else {
      dict incr traced mixed
    }
  }
}

if {$buffers == 0} {
  error "stage $::env(REPORT_STAGE) has no hold buffers"
}
# One line a name and count, in the order given
proc put_counts {out counts} {
  dict for {name count} $counts {
    puts $out [format "%-12s %6d" $name $count]
  }
}

set out [open $::env(REPORT_FILE) w]
puts $out [format "%-12s %6s" class buffers]
put_counts $out $counts
puts $out [format "%-12s %6d" total $buffers]
puts $out ""
puts $out "memory hold buffers by macro"
put_counts $out [lsort -stride 2 -index 0 $memory_units]
puts $out ""
puts $out "port hold buffers by the side of the block's edge that their run starts or ends at"
put_counts $out $port_sides
puts $out ""
puts $out "functional hold buffers by endpoint unit (a run that feeds two units counts in each)"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $functional_units] {
  puts $out [format "%-48s %6d" $unit $count]
}
puts $out ""
puts $out "functional hold buffers by what lies behind the gates that end their runs: output ports"
puts $out "only, macros only, input ports only in front, registers, or a mix (up to six gates each way)"
put_counts $out $traced
puts $out ""
puts $out "functional hold buffers by launching and capturing units, through up to six gates"
foreach {path count} [lsort -stride 2 -index 1 -integer -decreasing $functional_paths] {
  puts $out [format "%6d  %s" $count $path]
}
close $out
puts [exec cat $::env(REPORT_FILE)]
