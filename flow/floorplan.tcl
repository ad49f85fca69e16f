# Floorplan of tx_ifft: outline, rows, tracks, macros, keep-outs, pins and taps
source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(LAYOUT_NETLIST)
link_design tx_ifft
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core is sized for the netlist as it will be after the scan swap, so each flop counts
# with the area of its scan twin.
set db [ord::get_db]
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFFHQNx\d+)(_.*)$} [$master getName] -> base suffix]} {
    set twin [$db findMaster [dict get $scan_twins $base]$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($macro_area + $cell_area) / $core_utilization}]

foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [expr {[[$lib findSite $site] getWidth] / double($dbu)}]
    set row_height [expr {[[$lib findSite $site] getHeight] / double($dbu)}]
  }
}
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
puts [format "Outline: this netlist at %.2f would give a core of %.3f x %.3f um" \
  $core_utilization $core_width $core_height]
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "Outline: macros %.1f um2, cells after scan swap %.1f um2 (%d flops counted as scan flops)" \
  $macro_area $cell_area $flops]
puts [format "Outline: frozen core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
puts [format "Outline: starting utilization %.2f%%" \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# Every memory stands upright along the north edge. Origins go on 0.432 um in x, common to the
# placement sites (0.054) and the M5 tracks (0.048), and on 0.048 um in y, so that the side pins
# sit on M4 tracks.
set macro_grid_x 0.432
set macro_grid_y 0.048
set core_x0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])[string map {. \\.} $name]\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set placed_macros {}
set x $core_x0
foreach entry $macros_from_west {
  lassign $entry name orientation space
  set inst [find_macro $name]
  lassign [macro_size $inst] width height
  set x [expr {ceil(($x + $space) / $macro_grid_x) * $macro_grid_x}]
  set y [expr {floor(($core_y1 - $height) / $macro_grid_y) * $macro_grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend placed_macros $inst
  set x [expr {$x + $width}]
}
set x $core_x1
foreach entry $macros_from_east {
  lassign $entry name orientation space
  set inst [find_macro $name]
  lassign [macro_size $inst] width height
  set x [expr {floor(($x - $space - $width) / $macro_grid_x) * $macro_grid_x}]
  set y [expr {floor(($core_y1 - $height) / $macro_grid_y) * $macro_grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend placed_macros $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch $placed_macros $inst] < 0} {
    error "floorplan: macro [$inst getName] has no place in the macro row"
  }
}

# Keep-outs
# Each macro gets a halo, and the rows under it are cut by the taps below. Each pin channel
# gets a soft blockage over its whole height and a wider one at its mouth, so that global
# placement leaves the channel to its wires, while repair buffers may still go there. A
# narrow gap between two macros that is no pin channel gets a soft blockage over its whole
# height too. Logic that global placement put in a channel or gap reached the far side of a
# memory over it, where M6 is the only horizontal layer, and overflowed M6 at the memory's
# edges.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $placed_macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

# A channel is a gap of at most channel_max_width that a macro's pin edge faces.
proc pin_side {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_x [[$iterm getBBox] xCenter]
      return [expr {$pin_x < [[$inst getBBox] xCenter] ? "west" : "east"}]
    }
  }
}

set row {}
foreach inst $placed_macros {
  lappend row [list $inst [[$inst getBBox] xMin]]
}
set row [lsort -integer -index 1 $row]
for {set i 0} {$i < [llength $row] - 1} {incr i} {
  set west [lindex $row $i 0]
  set east [lindex $row [expr {$i + 1}] 0]
  set x0 [expr {[[$west getBBox] xMax] / double($dbu)}]
  set x1 [expr {[[$east getBBox] xMin] / double($dbu)}]
  if {$x1 - $x0 > $channel_max_width || ([pin_side $west] ne "east" && [pin_side $east] ne "west")} {
    if {$x1 - $x0 <= $gap_max_width} {
      set y0 [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin]) / double($dbu)}]
      puts [format "Gap: %s to %s, %.2f um wide" [$west getName] [$east getName] [expr {$x1 - $x0}]]
      create_blockage -soft -region [list $x0 $y0 $x1 $core_y1]
    }
    continue
  }
  set y1 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin]) / double($dbu)}]
  puts [format "Channel: %s to %s, %.2f um wide" [$west getName] [$east getName] [expr {$x1 - $x0}]]
  create_blockage -soft -region [list $x0 $y1 $x1 $core_y1]
  create_blockage -soft -region [list [expr {$x0 - $channel_mouth_overhang}] [expr {$y1 - $channel_mouth_depth}] \
    [expr {$x1 + $channel_mouth_overhang}] $y1]
}

# Unit regions
# A unit named in unit_regions is placed inside its boxes. Global placement keeps all other
# logic out of them, so the boxes should be sized to the unit alone. The scan swap makes every
# flop anew, outside the group, and repair buffers belong to none, so the unit's flops leave
# the region unless they are put back into its group after the swap.
dict for {unit boxes} $unit_regions {
  set region [odb::dbRegion_create $block $unit]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $unit. [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no cell of $unit for its region"
  }
  puts [format "Region: %s, %d cells in %d boxes" $unit $members [llength $boxes]]
}

# Pins
# Each group is spread evenly over its span of the edge, in the order of the pin-order file.
set pin_groups {}
set file [open $pin_order_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line group name
  dict lappend pin_groups $group $name
}
close $file

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set listed 0
  dict for {group names} $pin_groups {
    incr listed [llength [lsearch -all -exact $names $name]]
  }
  if {$listed != 1} {
    error "floorplan: port $name is listed $listed times in $pin_order_file"
  }
}

dict for {group names} $pin_groups {
  lassign [dict get $pin_spans $group] edge from to
  set layer [dict get $pin_layers $edge]
  set count [llength $names]
  if {$edge eq "south"} {
    set start [expr {$core_x0 + $from * $core_width}]
    set length [expr {($to - $from) * $core_width}]
  } else {
    set start [expr {$core_margin + $from * $core_height}]
    set length [expr {($to - $from) * $core_height}]
  }
  set pitch [expr {$length / $count}]
  puts [format "Pins: %s, %d pins on %s at %.3f um pitch from %.3f um" $group $count $layer $pitch $start]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$start + ($i + 0.5) * $pitch}]
    if {$edge eq "south"} {
      place_pin -pin_name [lindex $names $i] -layer $layer -location [list $along 0] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    } else {
      place_pin -pin_name [lindex $names $i] -layer $layer -location [list 0 $along] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    }
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
