# Connect the ECO's spare gates in the routed layout and unroute the nets they change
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

set spares [lmap {spare inputs output} $eco_gates {set spare}]
set changed {}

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
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      if {![string match spare_*_low [$tie getName]]} {
        error "ECO: $spare is in use already"
      }
      lappend changed $tie
    }
  }
  foreach {pin name} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    set net [find_net $name]
    $iterm connect $net
    lappend changed $net
  }
  set net [find_net $output]
  [$inst findITerm Y] connect $net
  lappend changed $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_low [[$iterm getNet] getName]]} {
      error "ECO: $spare/[[$iterm getMTerm] getName] is left tied"
    }
  }
  $inst setDoNotTouch 1
}

# Moved loads
foreach {pin target} [concat $net_moves $eco_pin_moves] {
  set iterm [find_iterm $pin]
  lappend changed [$iterm getNet]
  $iterm disconnect
  set net [find_net $target]
  $iterm connect $net
  lappend changed $net
}

# The changed nets lose their wires; the route stage draws them again.
set changed [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed]
set changed_names [lsort -unique [lmap net $changed {$net getName}]]
set file [open $::env(ECO_NETS) w]
foreach name $changed_names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
puts "ECO: [llength $spares] spare gates, [expr {([llength $net_moves] + [llength $eco_pin_moves]) / 2}] loads moved, [llength $changed_names] nets to route"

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
