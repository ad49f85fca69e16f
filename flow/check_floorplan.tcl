# Holds a layout of tx_ifft and the flow's settings to the floorplan and scan targets
# Environment: CHECK_DEF, CHECK_STAGE (start for the scan-swapped floorplan, placed for the
# stitched and placed design), CHECK_SETTINGS (optional, in place of flow/settings.tcl)
set flow_dir [file dirname [info script]]
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
} else {
  source $flow_dir/settings.tcl
}
source $flow_dir/scan_rules.tcl
set stage $::env(CHECK_STAGE)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Outline and utilization
# At the start the scan-swapped netlist, macros and cells without taps, fills the frozen core to
# at least the starting utilization of the freeze, within the snap of the outline to rows and
# sites, and to no more than the ceiling of the settings.
set used 0.0
set taps 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set taps [expr {$taps + [area_um2 [$inst getMaster]]}]
  } else {
    set used [expr {$used + [area_um2 [$inst getMaster]]}]
  }
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "Outline: core %.3f x %.3f um, cells and macros %.2f%% of it, with taps %.2f%%" \
  $core_width $core_height [expr {100 * $utilization}] [expr {100 * ($used + $taps) / ($core_width * $core_height)}]]
if {abs($core_height / $core_width - $core_aspect) > 0.01} {
  fail [format "outline: %.3f x %.3f um is not %.2f high for its width" $core_width $core_height $core_aspect]
}
if {$stage eq "start" && ($utilization > $start_utilization_max || $utilization < $core_utilization - 0.005)} {
  fail [format "utilization: %.2f%% at the start, the target is %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}] [expr {100 * $start_utilization_max}]]
}

# Macros
# Each memory stands in the north row in the orientation of the settings, with its halo, and
# each pin channel between two memories has its soft blockage at the mouth.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected {}
foreach entry [concat $macros_from_west $macros_from_east] {
  lassign $entry name orientation
  set found [lmap inst $macros {expr {[regexp "(^|\[./\])[string map {. \\.} $name]\[./\]" [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    fail "macros: [llength $found] instances match $name"
    continue
  }
  set inst [lindex $found 0]
  dict set expected [$inst getName] $orientation
  if {[$inst getOrient] ne $orientation} {
    fail "macros: $name stands in [$inst getOrient], the floorplan has $orientation"
  }
  if {[$core yMax] - [[$inst getBBox] yMax] > 0.27 * $dbu} {
    fail "macros: $name is not on the north edge of the core"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < round($macro_halo * $dbu)} {
    fail "keep-outs: $name has no halo of $macro_halo um"
  }
}
if {[llength $macros] != [dict size $expected]} {
  fail "macros: [llength $macros] in the layout, [dict size $expected] in the settings"
}

proc pin_side {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [expr {[[$iterm getBBox] xCenter] < [[$inst getBBox] xCenter] ? "west" : "east"}]
    }
  }
}

set row [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]]
set channels 0
for {set i 0} {$i < [llength $row] - 1} {incr i} {
  set west [lindex $row $i 0]
  set east [lindex $row [expr {$i + 1}] 0]
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  if {$x1 - $x0 > $channel_max_width * $dbu || ([pin_side $west] ne "east" && [pin_side $east] ne "west")} {
    continue
  }
  incr channels
  set mouth_y [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMax] >= $mouth_y
        && [$box yMin] <= $mouth_y - round($channel_mouth_depth * $dbu)} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "keep-outs: the channel between [$west getName] and [$east getName] has no soft blockage at its mouth"
  }
}
puts "Macros: [llength $macros] in the north row, $channels pin channels"

# Cells in halos
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    continue
  }
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach cell [$block getInsts] {
    set other [$cell getBBox]
    if {$cell ne $inst && [$cell isPlaced] && [$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      fail "keep-outs: [$cell getName] lies in the halo of [$inst getName]"
    }
  }
}

# Pins
# Both streams are on the south edge and every other signal port on the west edge. Each group
# of the pin-order file runs in its order from the west or south end, the DFE data bits in bit
# order, and the deframer pins lie west of the DFE pins.
proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        return [list south [$box xCenter] [[$box getTechLayer] getName]]
      }
      if {[$box xMin] == [$die xMin]} {
        return [list west [$box yCenter] [[$box getTechLayer] getName]]
      }
      return [list inside 0 [[$box getTechLayer] getName]]
    }
  }
  return {none 0 none}
}

set pin_groups {}
set file [open $pin_order_file]
while {[gets $file line] >= 0} {
  if {![string match "#*" $line] && [string trim $line] ne ""} {
    lassign $line group name
    dict lappend pin_groups $group $name
  }
}
close $file

set places {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_place $bterm] side along layer
  dict set places $name [list $side $along]
  set wanted [expr {[string match s_axis_* $name] || [string match m_axis_* $name] ? "south" : "west"}]
  if {$side ne $wanted} {
    fail "pins: $name is on the $side side, not $wanted"
  }
  if {$layer ne [dict get $pin_layers $wanted]} {
    fail "pins: $name is on $layer"
  }
}
dict for {group names} $pin_groups {
  set last -inf
  foreach name $names {
    if {![dict exists $places $name]} {
      fail "pins: $name of the pin-order file is not a port"
      continue
    }
    set along [lindex [dict get $places $name] 1]
    if {$along <= $last} {
      fail "pins: $name is out of the order of the pin-order file"
    }
    set last $along
  }
}
set last -inf
for {set i 0} {[dict exists $places "m_axis_tdata\[$i\]"]} {incr i} {
  set along [lindex [dict get $places "m_axis_tdata\[$i\]"] 1]
  if {$along <= $last} {
    fail "pins: m_axis_tdata\[$i\] is out of bit order"
  }
  set last $along
}
if {$i != 256} {
  fail "pins: the DFE data has $i bits"
}
set deframer_east [tcl::mathfunc::max {*}[lmap {name place} $places {expr {[string match s_axis_* $name] ? [lindex $place 1] : [continue]}}]]
set dfe_west [tcl::mathfunc::min {*}[lmap {name place} $places {expr {[string match m_axis_* $name] ? [lindex $place 1] : [continue]}}]]
if {$deframer_east >= $dfe_west} {
  fail "pins: the deframer pins reach past the west end of the DFE pins"
}
puts "Pins: [dict size $places] signal ports, [llength [dict get $pin_groups dfe]] DFE pins in bit order"

# Routing layers
# No signal may use a layer above the specification's top layer: not in the settings, not on a
# pin, not in a wire.
set limits_file [file join $flow_dir .. signoff tx_ifft.limits.toml]
set limits [read [set file [open $limits_file]]]
close $file
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  fail "routing layers: no top layer in $limits_file"
  set top_layer M1
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach setting {signal_layers clock_layers} {
  set highest [lindex [split [set $setting] -] end]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
    fail "routing layers: $setting reaches $highest, above $top_layer"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "routing layers: pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
set shape [odb::dbShape]
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr wired
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      fail "routing layers: net [$net getName] has a wire on [$layer getName]"
      break
    }
  }
}
puts "Routing layers: signals up to $top_layer, $wired nets routed"

# Scan chains
# Each scan input starts a chain that runs from SI to QN, through buffers or inverters that
# repair may add, to the scan output of the same number. Every flop is on exactly one chain, a
# chain keeps to one clock, and no chain ends on a synchronizer's first stage.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$stage eq "placed"} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set flops [$inst getName] 0
    } elseif {[regexp {^spare_\d+_flop$} [$inst getName]] && [string match DFFHQN* $master]} {
      continue
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      fail "scan: [$inst getName] is a $master, not a scan flop"
    }
  }

  set scan_inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      dict set scan_inputs $index $bterm
    }
  }
  set chains [dict size $scan_inputs]
  foreach index [lsort -integer [dict keys $scan_inputs]] {
    set net [[dict get $scan_inputs $index] getNet]
    set length 0
    set domains {}
    set last {}
    while 1 {
      set next [expr {$net eq "NULL" ? {} : [scan_successors $net]}]
      if {[llength $next] != 1} {
        fail "scan: chain $index forks or stops after [expr {$last eq {} ? "its input" : [$last getName]}]"
        break
      }
      set next [lindex $next 0]
      if {[string match *odb__dbBTerm* $next]} {
        if {[$next getName] ne "scan_out\[$index\]"} {
          fail "scan: chain $index ends at [$next getName]"
        }
        break
      }
      set last [$next getInst]
      if {![dict exists $flops [$last getName]] || [dict get $flops [$last getName]]} {
        fail "scan: chain $index runs into [$last getName] a second time"
        break
      }
      dict set flops [$last getName] 1
      dict set domains [clock_port [$last findITerm CLK]] 1
      incr length
      set net [[$last findITerm QN] getNet]
    }
    if {$last ne {} && [lindex [synchronizer_stage [$last getName]] 1] eq "1"} {
      fail "scan: chain $index ends on the synchronizer first stage [$last getName]"
    }
    if {[dict size $domains] != 1} {
      fail "scan: chain $index mixes the clocks [dict keys $domains]"
    }
    puts "Scan: chain $index, [dict keys $domains], $length flops"
  }
  if {$chains != $scan_chains} {
    fail "scan: $chains chains, the settings have $scan_chains"
  }
  set missed [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]
  if {[llength $missed] > 0} {
    fail "scan: [llength $missed] flops on no chain, such as [lindex $missed 0]"
  }

  # Scan enable tree
  set nets [list [[$block findBTerm scan_en] getNet]]
  set reached 0
  set widest 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set enables 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
      incr enables
    }
  }
  if {$reached != $enables} {
    fail "scan: scan_en reaches $reached of $enables scan and clock gate enables"
  }
  if {$widest > $scan_enable_max_fanout} {
    fail "scan: a net of the scan_en tree drives $widest pins"
  }
  puts "Scan: scan_en reaches $reached enables, at most $widest pins a net"
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Floorplan check: [llength $failures] failures in $::env(CHECK_DEF)"
  exit 1
}
puts "Floorplan check: passed on $::env(CHECK_DEF)"
