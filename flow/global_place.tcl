# First global placement of tx_ifft, which the scan stitch orders its chains by
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan
read_constraints
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_route_target -density $place_density

save_stage 4_global_place
