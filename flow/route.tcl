# Detailed route of tx_ifft on M1 to M7, and the routed timing at each corner
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 8_global_route
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

route_detailed 9_route
set antenna_violations [check_antennas -report_file $layout_dir/9_route_antennas.rpt]
if {$antenna_violations > 0} {
  error "detailed route: $antenna_violations antenna violations"
}

# Reports at each corner, on extracted wires
# The database is saved first, since extraction drops the router's patches.
save_stage 9_route
read_extracted_parasitics 9_route
set report $layout_dir/9_route_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_design_area
report_clock_arrivals
report_corners
