# Global route of the placed tx_ifft, for its congestion only; the database is not saved
source [file join [file dirname [info script]] setup.tcl]
load_stage 6_place
read_constraints

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/6_place_congestion.rpt
