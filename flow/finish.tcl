# Fill, supplies and the final views of tx_ifft: database, DEF, netlist, parasitics and constraints
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 9_eco
set ::clock_tree_built 1
read_constraints

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage 10_final
write_verilog $layout_dir/10_final.v
write_sdc $layout_dir/10_final.sdc

# Reports at each corner, on extracted wires
read_extracted_parasitics 10_final
set report $layout_dir/10_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_clock_arrivals
report_corners
