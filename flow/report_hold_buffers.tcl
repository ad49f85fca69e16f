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
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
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

set counts [dict create scan 0 memory 0 port 0 functional 0 mixed 0]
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
          }
        }
      }
    }
    set frontier $next
  }

  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  if {[driven_from_port [$input getNet]]} {
    set classes port
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 0} {
    error "hold buffer [$inst getName] drives nothing"
  }
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict incr counts $class
  if {$class eq "functional"} {
    foreach unit [lsort -unique $units] {
      dict incr functional_units $unit
    }
  }
}

if {$buffers == 0} {
  error "stage $::env(REPORT_STAGE) has no hold buffers"
}
set out [open $::env(REPORT_FILE) w]
puts $out [format "%-12s %6s" class buffers]
dict for {class count} $counts {
  puts $out [format "%-12s %6d" $class $count]
}
puts $out [format "%-12s %6d" total $buffers]
puts $out ""
puts $out "functional hold buffers by endpoint unit (a run that feeds two units counts in each)"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $functional_units] {
  puts $out [format "%-48s %6d" $unit $count]
}
close $out
puts [exec cat $::env(REPORT_FILE)]
