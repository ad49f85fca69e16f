# Setup at SS and hold at FF of the endpoints whose logic the ECO changes, on extracted wires
set stage_corners {slow fast}
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $stage_corners {
  read_spef -corner $corner $::env(REPORT_SPEF)
}

set groups {
  "DESCRIPTOR_COUNT register" {u_core_sync.descriptor_errors[*]$_DFFE_PP_/D}
  "LENGTH_COUNT register"     {u_core_sync.length_errors[*]$_DFFE_PP_/D}
  "read data bit 2"           {u_reg_port.reg_rdata[2]$_SDFF_PP0_/D}
  "read data bit 4"           {u_reg_port.reg_rdata[4]$_SDFF_PP0_/D}
}
foreach {name pattern} $groups {
  set pins [get_pins $pattern]
  set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  puts [format "Endpoints %-26s %2d pins, setup at SS %7.1f ps, hold at FF %6.1f ps" $name [llength $pins] $setup $hold]
}
report_clock_arrivals
report_corners
