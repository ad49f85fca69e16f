# Connect the ECO's spare gates in the routed layout and list the connections that change
# No cell is added, removed, moved or resized. The changed nets are listed for the route, and
# the new paths are read at SS and FF on placement estimates before any routing.
set stage_corners {slow fast}
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "ECO: no net $name"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc find_iterm {name} {
  regexp {^(.*)/([^/]+)$} $name -> instance pin
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "ECO: no instance $instance"
  }
  return [$inst findITerm $pin]
}

proc pin_shapes {file kind net iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set box [$shape getBox]
      $transform apply $box
      puts $file [join [list $kind $net "[$inst getName]/[[$iterm getMTerm] getName]" \
        [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}

set spares [lmap {spare inputs output} $eco_gates {set spare}]

# Each connection that the patch makes or breaks, by net: the route keeps every wire that still
# serves a net, removes the branches of its lost pins, and routes its new pins alone.
set gained [dict create]
set lost [dict create]
proc connect_pin {iterm net} {
  global gained lost
  set old [$iterm getNet]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    dict lappend lost [$old getName] $pin
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend gained [$net getName] $pin
}

# Loads to move, taken before the new gates join the nets
set net_moves {}
foreach {name kept target} $eco_net_moves {
  foreach iterm [[find_net $name] getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isOutputSignal] && $pin ni $kept} {
      lappend net_moves $pin $target
    }
  }
}

# Spare gates
foreach {spare inputs output} $eco_gates {
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![string match spare_* $spare]} {
    error "ECO: $spare is no spare cell"
  }
  regexp {^(spare_\d+)_} $spare -> group
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${group}_low"} {
      error "ECO: $spare is in use already"
    }
  }
  set nets {}
  foreach {pin name} $inputs {
    if {$name in $nets} {
      error "ECO: $spare takes $name on two inputs"
    }
    lappend nets $name
    if {$name eq "${group}_low"} {
      continue
    }
    connect_pin [$inst findITerm $pin] [find_net $name]
  }
  connect_pin [$inst findITerm Y] [find_net $output]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] eq "${group}_low" && $pin ni [dict keys $inputs]} {
      error "ECO: $spare/$pin is left tied, and not named so"
    }
  }
  $inst setDoNotTouch 1
}

# Moved loads
foreach {pin target} [concat $net_moves $eco_pin_moves] {
  connect_pin [find_iterm $pin] [find_net $target]
}

# Changes by net, with the M1 shapes of every pin of a net that loses one, for the route stage
set changed_names [lsort -unique [concat [dict keys $gained] [dict keys $lost]]]
set file [open $::env(ECO_NETS) w]
foreach name $changed_names {
  puts $file $name
}
close $file
set file [open $::env(ECO_PATCHED)_changes.txt w]
foreach name $changed_names {
  set net [$block findNet $name]
  set new [expr {[$net getWire] eq "NULL"}]
  set gains [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
  set losses [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
  puts $file [join [list net $name [expr {$new ? "new" : "routed"}]] \t]
  foreach pin $gains {
    puts $file [join [list gain $name $pin] \t]
  }
  foreach pin $losses {
    puts $file [join [list lose $name $pin] \t]
  }
  if {$losses eq {}} {
    continue
  }
  foreach pin_name $losses {
    set iterm [find_iterm $pin_name]
    pin_shapes $file lost $name $iterm
  }
  foreach iterm [$net getITerms] {
    pin_shapes $file kept $name $iterm
  }
}
close $file
puts "ECO: [llength $spares] spare gates, [expr {([llength $net_moves] + [llength $eco_pin_moves]) / 2}] loads moved, [llength $changed_names] nets changed"

# Gates and their distance to the pins they join
foreach {spare inputs output} $eco_gates {
  set inst [$block findInst $spare]
  lassign [$inst getLocation] x y
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [[$other getInst] getLocation] ox oy
      set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
    }
  }
  puts [format "ECO: %-20s %-18s at (%.1f, %.1f), farthest pin %.1f um away" $spare $output \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$far / double($dbu)}]]
}

write_db $::env(ECO_PATCHED).odb
write_def $::env(ECO_PATCHED).def

# The new paths on placement estimates, before any routing
estimate_parasitics -placement
set through [get_pins -of_objects [get_cells $spares] -filter "direction == output"]
foreach corner $stage_corners {
  report_checks -scene $corner -path_delay max -through $through -group_path_count 4 -format full -digits 1
  report_checks -scene $corner -path_delay min -through $through -group_path_count 4 -format full -digits 1
}
report_corners
