# Checks that stop the flow after placement: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies
source [file join [file dirname [info script]] setup.tcl]
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
# Every message that reading the constraints gives counts, since an object that is not found
# is only a warning to the timer.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(LAYOUT_SDC)} read_error]
set messages [utl::teeStringEnd]
if {$read_failed} {
  lappend failures "constraints: $read_error"
}
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "constraints: $line"
  }
}

# Unconstrained endpoints
# A timing check or output port without a constrained path has an infinite slack. Outputs of
# cells that drive nothing are endpoints to the timer too, but have no check.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  lappend failures "endpoints: the timer finds none"
}
foreach pin $endpoints {
  if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
    continue
  }
  if {[get_property $pin slack_max] eq "INF"} {
    lappend failures "unconstrained endpoint: [get_full_name $pin]"
  }
}

# Macros
# A macro must be fixed, inside the core, on the manufacturing grid, upright in one of the
# orientations of the floorplan and clear of every other macro. Cells are held to the rows by
# check_placement.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name: origin off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} placement_error]} {
  lappend failures "placement: $placement_error"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "supply: no net $net"
  } elseif {[catch {check_power_grid -net $net} connected] || $connected != 1} {
    lappend failures "supply: the grid of $net is not connected ($connected)"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Placement checks: [llength $failures] failures in $::env(CHECK_DEF)"
  exit 1
}
puts "Placement checks: passed on $::env(CHECK_DEF)"
