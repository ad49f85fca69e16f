# Route the ECO's changed nets with every other wire held
# The router moves neighbouring nets and clock trunks whatever their wire type, so this session
# reads the patched DEF, turns every net that the ECO does not change into a special net whose
# wires stay as they are, and routes only the changed nets, on the layers the ECO may use. The
# changed nets' wires are then spliced into the patched DEF.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_def $::env(ECO_PATCHED).def
set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set changed [split [string trim [read $file]] \n]
close $file

# Held nets: each wire shape becomes a special wire of the same size, so the router treats it
# as fixed metal of its net.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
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
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held, [llength $changed] nets to route"

set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -output_drc $::env(LAYOUT_DIR)/11_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "ECO route: $violations violations"
if {$violations > 0} {
  error "ECO route: $violations violations, see 11_route_drc.rpt"
}
write_def $::env(LAYOUT_DIR)/11_route.def
