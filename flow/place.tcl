# Placement of tx_ifft with its scan chains: global placement again, design repair, legal placement
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_stitch
read_constraints
set_dont_use $dont_use_cells

global_placement -incremental -timing_driven -routability_driven -routability_target_rc_metric $place_route_target -density $place_density
source [file join [file dirname [info script]] spare_cells.tcl]

# Every port that switches gets a buffer of its own, as sign-off asks.
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
improve_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports at the slow corner, with ideal clocks
estimate_parasitics -placement
set report $layout_dir/6_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_verilog $layout_dir/6_place.v
save_stage 6_place
