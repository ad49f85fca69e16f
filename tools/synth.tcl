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
