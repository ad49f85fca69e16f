# Synthesis of tx_ifft with gatesyn
# Words: output folder, LANES (- for the RTL's default), threads, SDC file, RTL files in order.
lassign $argv out_dir lanes threads sdc_file
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir/reports

set_thread_count $threads

# Slow corner libraries, LVT first since the first file sets the units
# SLVT goes only where a path needs it; the unit report gives its share of the cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {LVT SLVT}
if {[info exists ::env(SYNTH_VTS)] && $::env(SYNTH_VTS) ne ""} {
  set vts $::env(SYNTH_VTS)
}
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last, with their typical view
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# Cells kept out
# The platform bars the smallest drive strengths for pin access. Scan insertion later swaps
# DFFHQN for SDFH, so every other flop (DFFHQx4, negative-edge, set/reset, latches) is barred,
# and clock gates come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Register names stay as in the RTL for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders in the cell report; logic is still optimised across them
set_keep_hierarchy -all -across

if {$lanes eq "-"} {
  read_rtl -top tx_ifft {*}$rtl_files
} else {
  read_rtl -top tx_ifft -parameter LANES=$lanes {*}$rtl_files
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_checks -path_count 20 > $out_dir/reports/checks.txt
report_estimate > $out_dir/reports/estimate.txt
write_register_record -flat $out_dir/reports/registers.tsv
write_netlist -flat -paths $out_dir/tx_ifft.v

# Gates with two inputs on one net
# The mapper counts a gate with two inputs joined as a cell of the reduced function and takes
# it wherever it costs less: AO32x1 with A2 and A3 joined (0.117 um2) for AO22x1 (0.131 um2),
# or one AO332x1 for a function that needs two cells. No setting of the mapper turns this off.
# The router's timer times two inputs on one net as switching together and the sign-off timer
# each on its own, which put their readings of a port's hold up to 11.55 ps apart on release
# 1.3. So each such gate is written again here, as the cell of its function or, where the
# joined net falls in two groups of the gate, as two cells with that net factored out. A
# pattern that the table does not list stops synthesis.
# Each entry gives the cells in order, the last one driving Y, with the gate's pin that feeds
# each of their inputs; "-" is the output of the first cell. The last cell takes x2 where the
# gate had it.
set joined_covers {
  AO32:A2/A3             {{AO22x1 A1 A1 A2 A2 B1 B1 B2 B2}}
  AO32:A1/B1             {{AO21x1 A1 A2 A2 A3 B B2} {AND2x2 A A1 B -}}
  AO32:B1/B2             {{AND3x1 A A1 B A2 C A3} {OR2x2 A - B B1}}
  AO33:A1/B1             {{AO22x1 A1 A2 A2 A3 B1 B2 B2 B3} {AND2x2 A A1 B -}}
  AO221:A1/A2            {{AO21x1 A1 B1 A2 B2 B A1} {OR2x2 A - B C}}
  AO221:A1/B1            {{OR2x2 A A2 B B2} {AO21x1 A1 A1 A2 - B C}}
  AO331:A2/A3            {{AND2x2 A B1 B B2} {AO221x1 A1 A1 A2 A2 B1 B3 B2 - C C}}
  AO331:A1/B1            {{AO22x1 A1 A2 A2 A3 B1 B2 B2 B3} {AO21x1 A1 A1 A2 - B C}}
  AO331:A1/B1,A2/A3      {{AO21x1 A1 B2 A2 B3 B A2} {AO21x1 A1 A1 A2 - B C}}
  AO331:A1/A2/A3         {{AO31x2 A1 B1 A2 B2 A3 B3 B C} {OR2x2 A A1 B -}}
  AO332:A2/A3            {{AO322x2 A1 B1 A2 B2 A3 B3 B1 A1 B2 A2 C1 C1 C2 C2}}
  AO332:A2/A3,B2/B3      {{AO222x2 A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}}
  AO332:A1/C1            {{AO21x1 A1 A2 A2 A3 B C2} {AO32x1 A1 B1 A2 B2 A3 B3 B1 A1 B2 -}}
  AO332:A1/C1,A2/A3      {{OR2x2 A A2 B C2} {AO32x1 A1 B1 A2 B2 A3 B3 B1 A1 B2 -}}
  AO332:A1/B1,A2/A3      {{AO21x1 A1 B2 A2 B3 B A2} {AO22x1 A1 A1 A2 - B1 C1 B2 C2}}
  AO332:A1/B1,A2/A3,B2/B3 {{OA21x2 A1 A2 A2 B2 B A1} {AO21x1 A1 C1 A2 C2 B -}}
  AO332:A1/B1/C1         {{AO221x1 A1 A2 A2 A3 B1 B2 B2 B3 C C2} {AND2x2 A A1 B -}}
  AO332:A1/B1/C1,A2/A3   {{AO21x1 A1 B2 A2 B3 B A2} {OA21x2 A1 - A2 C2 B A1}}
  AOI221:A1/B1           {{OR2x2 A A2 B B2} {AOI21x1 A1 A1 A2 - B C}}
  OA33:A2/A3             {{OR3x1 A B1 B B2 C B3} {OA21x2 A1 A1 A2 A2 B -}}
  OA33:A1/A2/A3          {{OR3x1 A B1 B B2 C B3} {AND2x2 A A1 B -}}
  OA33:A1/B1             {{OA22x2 A1 A2 A2 A3 B1 B2 B2 B3} {OR2x2 A A1 B -}}
  OA331:A2/A3            {{OR3x1 A B1 B B2 C B3} {OA211x2 A1 A1 A2 A2 B C1 C -}}
  OA331:A2/A3,B2/B3      {{OR2x2 A A1 B A2} {OA211x2 A1 B1 A2 B2 B C1 C -}}
  OA331:A1/A2/A3         {{OR3x1 A B1 B B2 C B3} {AND3x1 A A1 B C1 C -}}
  OA331:A1/B1            {{OA22x2 A1 A2 A2 A3 B1 B2 B2 B3} {OA21x2 A1 A1 A2 - B C1}}
  OA331:A1/B1,A2/A3      {{OA21x2 A1 B2 A2 B3 B A2} {OA21x2 A1 A1 A2 - B C1}}
  OA332:A2/A3            {{OR2x2 A B1 B B2} {OA222x2 A1 A1 A2 A2 B1 B3 B2 - C1 C1 C2 C2}}
  OA332:B2/B3            {{OR2x2 A A1 B A2} {OA222x2 A1 A3 A2 - B1 B1 B2 B2 C1 C1 C2 C2}}
  OA332:A2/A3,B2/B3      {{OA222x2 A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}}
  OA332:A1/B1/C1         {{OA22x2 A1 A2 A2 A3 B1 B2 B2 B3} {AO21x1 A1 C2 A2 - B A1}}
  OA332:A1/B1,A2/A3      {{OA21x2 A1 B2 A2 B3 B A2} {OA22x2 A1 A1 A2 - B1 C1 B2 C2}}
  OA332:A1/B1,A2/A3,B2/B3 {{AO21x1 A1 A2 A2 B2 B A1} {OA21x2 A1 C1 A2 C2 B -}}
  OA332:A1/B1/C1,A2/A3   {{OA21x2 A1 B2 A2 B3 B A2} {AO21x1 A1 C2 A2 - B A1}}
  OA332:A1/B1/C1,A2/A3,B2/B3 {{AND3x1 A A2 B B2 C C2} {OR2x2 A A1 B -}}
  OA332:A1/C1,A2/A3      {{AO21x1 A1 A2 A2 C2 B A1} {OA31x2 A1 B1 A2 B2 A3 B3 B1 -}}
}

set netlist [open $out_dir/tx_ifft.v]
set text [read $netlist]
close $netlist
if {[string first _factor $text] >= 0} {
  error "synth.tcl: the netlist already has names with _factor, which the rewrite of joined inputs adds"
}
set lines [split $text \n]
unset text
set output_pins {Y Q QN CON SN GCLK}
set body {}
set new_wires {}
set first_cell -1
set rewritten [dict create]
set rewritten_gates [dict create]
set unknown {}
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
  set line [lindex $lines $i]
  if {![regexp {^(\s+)(\w+)_ASAP7_75t_(\w+)\s+(\\\S+|\w+)\s+\($} $line -> indent cell vt name]} {
    lappend body $line
    continue
  }
  if {$first_cell < 0} { set first_cell [llength $body] }

  # pins of the instance, one a line up to the closing bracket
  set start $i
  set connections [dict create]
  set nets [dict create]
  while {![regexp {^\s*\);\s*$} [lindex $lines [incr i]]]} {
    if {![regexp {^\s*\.(\w+)\((.*)\),?\s*$} [lindex $lines $i] -> pin net]} {
      error "synth.tcl: unparsed pin line [expr {$i + 1}] of the netlist: [lindex $lines $i]"
    }
    dict set connections $pin $net
    if {$pin ni $output_pins} { dict lappend nets [string trim $net] $pin }
  }
  set groups {}
  dict for {net pins} $nets {
    if {[llength $pins] > 1} { lappend groups [join [lsort $pins] /] }
  }
  if {![llength $groups]} {
    lappend body {*}[lrange $lines $start $i]
    continue
  }

  if {![regexp {^(\w+?)x(\d+)$} $cell -> function drive]} {
    set function $cell
    set drive 1
  }
  set key $function:[join [lsort $groups] ,]
  if {![dict exists $joined_covers $key]} {
    lappend unknown "$name $cell $key"
    lappend body {*}[lrange $lines $start $i]
    continue
  }
  set covers [dict get $joined_covers $key]
  set plain_name [string trimleft $name \\]
  set area_before [get_property [get_lib_cells ${cell}_ASAP7_75t_$vt] area]
  set area_after 0
  set new_cells {}
  set factor_net "\\${plain_name}_factor_y "
  set index 0
  foreach cover $covers {
    set pins [lassign $cover new_cell]
    incr index
    if {$index == [llength $covers]} {
      set instance $name
      set output [dict get $connections Y]
      if {$drive > 1 && [regexp {^(\w+)x1$} $new_cell -> stem]
          && [llength [get_lib_cells -quiet ${stem}x2_ASAP7_75t_$vt]]} {
        set new_cell ${stem}x2
      }
    } else {
      set instance "\\${plain_name}_factor "
      set output $factor_net
      lappend new_wires "  wire $factor_net;"
    }
    set library_cell [get_lib_cells -quiet ${new_cell}_ASAP7_75t_$vt]
    if {![llength $library_cell] || [get_property $library_cell dont_use]} {
      error "synth.tcl: ${new_cell}_ASAP7_75t_$vt for $key is not in the libraries or is barred"
    }
    lappend body "$indent${new_cell}_ASAP7_75t_$vt [string trimright $instance] ("
    set pin_lines [list "    .Y($output)"]
    foreach {pin source} $pins {
      lappend pin_lines "    .${pin}([expr {$source eq "-" ? $factor_net : [dict get $connections $source]}])"
    }
    lappend body [join $pin_lines ",\n"]
    lappend body "$indent);"
    set area_after [expr {$area_after + [get_property $library_cell area]}]
    lappend new_cells $new_cell
  }
  dict set rewritten $key cells $new_cells
  set area_change [expr {$area_after - $area_before}]
  if {[dict exists $rewritten $key area]} {
    set area_change [expr {$area_change + [dict get $rewritten $key area]}]
  }
  dict set rewritten $key area $area_change
  dict incr rewritten_gates $key
}
if {[llength $unknown]} {
  set patterns [lsort -unique [lmap gate $unknown {lindex $gate 2}]]
  error "synth.tcl: [llength $unknown] gates have inputs on one net in a way that the table of covers does not list ([join $patterns {, }]), such as [lindex $unknown 0]"
}

set netlist [open $out_dir/tx_ifft.v w]
puts -nonewline $netlist [join [concat [lrange $body 0 $first_cell-1] $new_wires [lrange $body $first_cell end]] \n]
close $netlist

set report [open $out_dir/reports/joined.txt w]
puts $report [format "%-26s %6s %8s  %s" "gate:joined pins" gates "area +" cells]
set total_gates 0
set total_area 0
foreach key [lsort [dict keys $rewritten_gates]] {
  set gates [dict get $rewritten_gates $key]
  set area [dict get $rewritten $key area]
  puts $report [format "%-26s %6d %8.3f  %s" $key $gates $area [dict get $rewritten $key cells]]
  incr total_gates $gates
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-26s %6d %8.3f  %d cells added" total $total_gates $total_area [llength $new_wires]]
close $report

# Cells and flops by unit, from the instance names of the flat netlist
set units [dict create]
set slvt_cells 0
set netlist [open $out_dir/tx_ifft.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  set unit tx_ifft
  set path {}
  foreach level [lrange [split $name .] 0 end-1] {
    lappend path $level
    if {[string match u_* $level]} {
      set unit [join $path .]
      break
    }
  }
  dict incr units $unit,cells
  if {[string match DFF* $cell]} { dict incr units $unit,flops }
  if {[string match *_ASAP7_75t_SL $cell]} { incr slvt_cells }
  dict set units $unit,seen 1
}
close $netlist

set report [open $out_dir/reports/units.txt w]
puts $report [format "%-28s %8s %8s" unit cells flops]
set total_cells 0
set total_flops 0
foreach key [lsort [dict keys $units *,seen]] {
  set unit [string range $key 0 end-5]
  set cells [dict get $units $unit,cells]
  set flops [expr {[dict exists $units $unit,flops] ? [dict get $units $unit,flops] : 0}]
  puts $report [format "%-28s %8d %8d" $unit $cells $flops]
  incr total_cells $cells
  incr total_flops $flops
}
puts $report [format "%-28s %8d %8d" total $total_cells $total_flops]
puts $report [format "SLVT cells %d of %d (%.1f%%)" $slvt_cells $total_cells [expr {100.0 * $slvt_cells / $total_cells}]]
close $report
