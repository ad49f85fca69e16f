# Metal-only ECO on the routed tx_ifft: hold fixes on spare buffers, then a route of the changed nets
# Every register input whose hold at FF on extracted wires stays under eco_hold_target gets the
# nearest unused spare buffer in front of it. No cell moves, so only the metal changes.
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 9_route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner $stage_corners {
  read_spef -corner $corner $layout_dir/9_route.spef
}

# Endpoints to fix
set endpoints {}
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "direction==input"]] {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < $eco_hold_target} {
    lappend endpoints [list $slack [get_full_name $pin]]
  }
}
set endpoints [lsort -real -index 0 [lsort -unique -index 1 $endpoints]]
puts "ECO: [llength $endpoints] register inputs under $eco_hold_target ps of hold at any corner"
if {[llength $endpoints] > $eco_max_changes} {
  error "ECO: [llength $endpoints] endpoints need a hold fix, more than the $eco_max_changes an ECO should take"
}

# Free spare buffers
set spare_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_bufx2_\d+$} [$inst getName]]} {
    set input [$inst findITerm A]
    if {[string match spare_*_low [[$input getNet] getName]]} {
      lappend spare_buffers $inst
    }
  }
}

proc distance {inst iterm} {
  lassign [$inst getLocation] x y
  set box [[$iterm getInst] getBBox]
  expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

set changed_nets {}
foreach endpoint $endpoints {
  lassign $endpoint slack name
  regexp {^(.*)/([^/]+)$} $name -> instance pin
  set load [[$block findInst $instance] findITerm $pin]
  if {![llength $spare_buffers]} {
    error "ECO: no free spare buffer is left for $name"
  }
  set spare [lindex [lsort -integer -index 0 [lmap spare $spare_buffers {list [distance $spare $load] $spare}]] 0 1]
  set spare_buffers [lsearch -all -inline -not -exact $spare_buffers $spare]

  set net [$load getNet]
  set delayed [odb::dbNet_create $block "[$spare getName]_out"]
  $spare setDoNotTouch 0
  $load disconnect
  [$spare findITerm A] connect $net
  [$spare findITerm Y] connect $delayed
  $load connect $delayed
  $spare setDoNotTouch 1
  lappend changed_nets $net $delayed
  puts [format "ECO: %s at %.1f ps gets %s, %.1f um away" $name $slack [$spare getName] \
    [expr {[distance $spare $load] / double($dbu)}]]
}

# Route of the changed nets
if {[llength $changed_nets]} {
  foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
  global_route -end_incremental
  route_detailed 9_eco
}
save_stage 9_eco

# Timing after the ECO, on extracted wires
read_extracted_parasitics 9_eco
report_corners
