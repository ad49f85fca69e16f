# Route the ECO's new connections with every other wire held
# The router moves neighbouring nets and clock trunks whatever their wire type, so this session
# reads the cut-back DEF and turns every wire into a special wire of its net, which the router
# leaves as it is. A net that gains pins keeps its wires so, and is routed only between its new
# pins and the pin of the net nearest to them; a new net is routed whole. The new wires are then
# spliced into the cut-back DEF.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_def $::env(ECO_PATCHED)_cut.def
set block [ord::get_db_block]

# New pins by net, from the patch stage
set gains [dict create]
set file [open $::env(ECO_PATCHED)_changes.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] kind net pin
  if {$kind eq "gain"} {
    dict lappend gains $net $pin
  }
}
close $file

proc pin_iterm {name} {
  regexp {^(.*)/([^/]+)$} $name -> instance pin
  set inst [[ord::get_db_block] findInst [string map {\\ {}} $instance]]
  if {$inst eq "NULL"} {
    error "ECO route: no instance $instance"
  }
  return [$inst findITerm $pin]
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every wire becomes a special wire of the same size on its net.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  if {![dict exists $gains [$net getName]]} {
    $net setSpecial
    incr held
  }
}

# Nets with new pins: in this session each keeps only those and its pin nearest to them.
set routed {}
dict for {name pins} $gains {
  set net [$block findNet $name]
  set new [lmap pin $pins {pin_iterm $pin}]
  set old [lmap iterm [$net getITerms] {expr {$iterm in $new ? [continue] : $iterm}}]
  if {$old ne {}} {
    set best {}
    set distance {}
    foreach iterm $old {
      lassign [center $iterm] x y
      foreach pin $new {
        lassign [center $pin] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance eq {} || $d < $distance} {
          set distance $d
          set best $iterm
        }
      }
    }
    foreach iterm $old {
      if {$iterm ne $best} {
        $iterm disconnect
      }
    }
    puts [format "ECO route: %-28s %d new pins from %s, %.1f um" $name [llength $new] \
      "[[$best getInst] getName]/[[$best getMTerm] getName]" [expr {$distance / 1000.0}]]
  }
  lappend routed $name
}
puts "ECO route: $held nets held, [llength $routed] nets to route"

set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -output_drc $::env(LAYOUT_DIR)/11_route_drc.rpt
# In this session a net's kept wires are special and its other pins are off it, so the check
# after the route reads shorts and small areas there that the spliced layout does not have. The
# finish stage checks the spliced layout instead.
puts "ECO route: [detailed_route_num_drvs] violations in the scratch session"

# Only the new wires go to the splice.
set file [open $::env(LAYOUT_DIR)/11_route_nets.txt w]
foreach name $routed {
  puts $file $name
}
close $file
write_def $::env(LAYOUT_DIR)/11_route.def
