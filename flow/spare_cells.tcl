# Spare cells of tx_ifft, sourced by the placement stage after global placement
# Each group sits at a grid point of the core below the memory row and is legalized with the
# rest. The cells are kept from repair, and their outputs stay open until an ECO uses them.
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

set clock_net [[$block findBTerm clk] getNet]
set spares {}
set group 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$core_x0 + int(($column + 0.5) * ($core_x1 - $core_x0) / $spare_columns)}]
    set y [expr {$core_y0 + int(($row + 0.5) * ($spare_y1 - $core_y0) / $spare_rows)}]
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
    if {$group % 2 == 0} {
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
    incr group
  }
}

set_dont_touch [lmap inst $spares {get_cells [$inst getName]}]
puts "Spare cells: [llength $spares] cells in $group groups"
