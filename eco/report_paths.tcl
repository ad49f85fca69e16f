# Setup at SS and hold at FF of the endpoints and nets that the ECO changes, on extracted wires
set stage_corners {slow fast}
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $stage_corners {
  read_spef -corner $corner $::env(REPORT_SPEF)
}

set groups {
  "read data bit 0"           {u_reg_port.reg_rdata[0]$_SDFF_PP0_/D}
  "read data bit 1"           {u_reg_port.reg_rdata[1]$_SDFF_PP0_/D}
  "read data bit 3"           {u_reg_port.reg_rdata[3]$_SDFF_PP0_/D}
  "read data bit 4"           {u_reg_port.reg_rdata[4]$_SDFF_PP0_/D}
  "read data bit 5"           {u_reg_port.reg_rdata[5]$_SDFF_PP0_/D}
}
foreach {name pattern} $groups {
  set pins [get_pins $pattern]
  set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  puts [format "Endpoints %-26s %2d pins, setup at SS %7.1f ps, hold at FF %6.1f ps" $name [llength $pins] $setup $hold]
}

# Worst paths through each net that the ECO changes and the start already has
set file [open $::env(ECO_NETS)]
set nets [split [string trim [read $file]] \n]
close $file
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set setup [find_timing_paths -through $net -path_delay max -corner slow]
  set hold [find_timing_paths -through $net -path_delay min -corner fast]
  if {$setup eq "" || $hold eq ""} {
    puts [format "Through %-28s no timed path" $name]
    continue
  }
  puts [format "Through %-28s setup at SS %7.1f ps, hold at FF %6.1f ps, to %s" $name \
    [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack] \
    [get_full_name [get_property [lindex $setup 0] endpoint]]]
}
report_clock_arrivals
report_corners
