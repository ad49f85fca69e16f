# Final views of the ECO's layout: database, netlist, parasitics and constraints, with the
# timing of the new paths and the clock arrivals at SS and FF on extracted wires
set stage_corners {slow fast}
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_def $::layout_dir/10_final.def
set ::clock_tree_built 1
read_constraints
check_placement -verbose
check_antennas

# The spliced wires against the rules, with every other wire as routed
detailed_route -check_only -output_drc $::layout_dir/10_final_drc.rpt
set violations [detailed_route_num_drvs]
puts "ECO finish: $violations violations in the spliced layout"
if {$violations > 0} {
  error "ECO finish: $violations violations, see 10_final_drc.rpt"
}

write_db $::layout_dir/10_final.odb
write_verilog $::layout_dir/10_final.v
write_sdc $::layout_dir/10_final.sdc

read_extracted_parasitics 10_final
set report $layout_dir/10_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set spares [lmap {spare inputs output} $eco_gates {set spare}]
set through [get_pins -of_objects [get_cells $spares] -filter "direction == output"]
foreach corner $stage_corners {
  report_checks -scene $corner -path_delay max -through $through -group_path_count 4 -format full -digits 1
  report_checks -scene $corner -path_delay min -through $through -group_path_count 4 -format full -digits 1
}
report_design_area
report_clock_arrivals
report_corners
