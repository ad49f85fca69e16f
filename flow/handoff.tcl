# Timing model of the routed tx_ifft for one mode and corner, and in the functional session at
# the slow corner also the abstract LEF and the netlist without physical cells
# Environment: HANDOFF_MODE, HANDOFF_CORNER, HANDOFF_SDC (the boundary SDC of the mode and corner),
# HANDOFF_LIBRARY
set stage_corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
load_stage 10_final
set handoff_dir $::env(HANDOFF_DIR)

# The boundary SDC has no driving cell, since a driver on the clock port would be counted into
# every arc of the model, and no on-chip variation or clock uncertainty, which the level above
# applies itself.
set ::env(LAYOUT_SDC) $::env(HANDOFF_SDC)
set ::clock_tree_built 1
read_constraints
read_spef $layout_dir/10_final.spef

# The model is timed as the sign-off timer times the block: each input of a gate on its own
if {[info exists ::env(HANDOFF_TIMING)] && $::env(HANDOFF_TIMING) ne ""} {
  source $::env(HANDOFF_TIMING)
}

set library [file rootname [file tail $::env(HANDOFF_LIBRARY)]]
write_timing_model -library_name $library -cell_name tx_ifft $::env(HANDOFF_LIBRARY)

# Slack under the boundary budgets, with ideal input transitions
report_corners

if {$::env(HANDOFF_MODE) eq "func" && $::env(HANDOFF_CORNER) eq "slow"} {
  # Every layer in use is blocked over the whole die, pins included, so that the level above
  # routes nothing across the block. Obstructions grown from the shapes left 3,300 to
  # 26,400 um2 open on each of M1 to M7.
  write_abstract_lef -bloat_occupied_layers $handoff_dir/tx_ifft.lef.part

  # Supply pins open
  # The whole-die obstruction on M9 covers the supply pins too, and the grid of the level above
  # cannot join them. M9 holds nothing but those pins, so its obstruction keeps only the columns
  # between them: each pin's track stays open from edge to edge, where the level above runs its
  # straps onto the pin. The router takes a strap that touches an obstruction for a short, so
  # the columns keep the layer's spacing of a wide pin clear of every track.
  set block [ord::get_db_block]
  set pin_layer [[ord::get_db_tech] findLayer M9]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set supply_boxes {}
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $pin_layer} {
          continue
        }
        if {[$box getDX] > [$box getDY]} {
          error "handoff: the $net_name pin at [$box xMin] [$box yMin] does not run along M9"
        }
        lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $supply_boxes] == 0} {
    error "handoff: no supply pin on M9"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $pin_layer} {
          continue
        }
        set inside 0
        foreach pin $supply_boxes {
          lassign $pin x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
          }
        }
        if {!$inside} {
          error "handoff: M9 shape of [$net getName] at [$box xMin] [$box yMin] lies outside the supply pins"
        }
      }
    }
  }
  set edges [lsort -integer -unique [concat [$die xMin] [$die xMax] \
    [lmap pin $supply_boxes {lindex $pin 0}] [lmap pin $supply_boxes {lindex $pin 2}]]]
  set obstruction {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set open 0
    foreach pin $supply_boxes {
      if {[lindex $pin 0] <= $left && [lindex $pin 2] >= $right} {
        set open 1
      }
    }
    if {!$open} {
      set clearance [lmap side [list $left $right] {
        set distance 0
        foreach pin $supply_boxes {
          lassign $pin x0 y0 x1 y1
          if {$x0 == $side || $x1 == $side} {
            set distance [$pin_layer getSpacing [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
          }
        }
        set distance
      }]
      set column_left [expr {$left + [lindex $clearance 0]}]
      set column_right [expr {$right - [lindex $clearance 1]}]
      if {$column_right > $column_left} {
        lappend obstruction [list $column_left [$die yMin] $column_right [$die yMax]]
      }
    }
  }
  set file [open $handoff_dir/tx_ifft.lef.part]
  set lef [read $file]
  close $file
  set whole_layer {\n    LAYER M9 ;\n     RECT  ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;\n}
  set die_microns [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  if {[regexp -all -- $whole_layer $lef] != 1 || ![regexp -- $whole_layer $lef found x0 y0 x1 y1]
      || [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value)}}] ne $die_microns} {
    error "handoff: the abstract holds no single whole-die obstruction on M9"
  }
  set lines "\n    LAYER M9 ;\n"
  foreach rect $obstruction {
    append lines "     RECT  [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
  }
  set file [open $handoff_dir/tx_ifft.lef w]
  puts -nonewline $file [string map [list $found $lines] $lef]
  close $file
  file delete $handoff_dir/tx_ifft.lef.part
  puts "Abstract: M9 blocked in [llength $obstruction] columns between [llength $supply_boxes] supply pin shapes"
  write_verilog -remove_cells [concat $fill_cells $tap_master] $handoff_dir/tx_ifft.v
}
