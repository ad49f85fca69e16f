# Spare cells of tx_ifft, sourced by the placement stage after global placement
# Each grid group sits at a grid point of the core below the memory row, and each unit group at
# the middle of its unit's placed cells; all are legalized with the rest. The cells are kept
# from repair, and their outputs stay open until an ECO uses them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set memory_y0 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set memory_y0 [expr {min($memory_y0, [[$inst getBBox] yMin])}]
  }
}
set spare_y1 [expr {$memory_y0 - 10 * $dbu}]

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name"
  }
  return $master
}

# One group at x y: a tie cell, the group's cells with every input on it, and a spare flop on clk
# where asked
proc add_spare_group {group x y with_flop} {
  global block spares spare_tie spare_group spare_flop clock_net
  set prefix spare_${group}

  set tie [odb::dbInst_create $block [spare_master $spare_tie] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  lappend spares $tie

  set cells {}
  foreach {name count} $spare_group {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list $name ${prefix}_[string tolower $name]_$copy]
    }
  }
  if {$with_flop} {
    lappend cells [list $spare_flop ${prefix}_flop]
  }

  foreach cell $cells {
    lassign $cell name instance
    set inst [odb::dbInst_create $block [spare_master $name] $instance]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend spares $inst
  }

  set offset 0
  foreach inst $spares {
    if {[$inst getPlacementStatus] ne "NONE"} {
      continue
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
}

set clock_net [[$block findBTerm clk] getNet]
set spares {}
set group 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$core_x0 + int(($column + 0.5) * ($core_x1 - $core_x0) / $spare_columns)}]
    set y [expr {$core_y0 + int(($row + 0.5) * ($spare_y1 - $core_y0) / $spare_rows)}]
    add_spare_group $group $x $y [expr {$group % 2 == 0}]
    incr group
  }
}

# Unit groups, without a flop, stacked two rows apart at the middle of the unit's cells
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {unit count} $spare_unit_groups {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "spare cells: no placed cell of $unit"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  for {set copy 0} {$copy < $count} {incr copy} {
    set group_y [expr {$y + 2 * $copy * $row_height}]
    add_spare_group $group $x $group_y 0
    puts [format "Spare group %d beside %s at (%.1f, %.1f) um" $group $unit [expr {double($x) / $dbu}] [expr {double($group_y) / $dbu}]]
    incr group
  }
}

set_dont_touch [lmap inst $spares {get_cells [$inst getName]}]
puts "Spare cells: [llength $spares] cells in $group groups"
