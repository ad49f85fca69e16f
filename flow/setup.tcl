# Views, settings and stage files common to the layout stages
source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Slow corner timing views, macros with their typical view
foreach vt $cell_vts {
  foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz
                 SIMPLE_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}VT] $group]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

proc load_stage {name} {
  read_db $::layout_dir/$name.odb
}

set stage_start [clock milliseconds]

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  puts [format "Stage %s: %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the
# values of the extraction rules.
proc read_constraints {} {
  read_sdc $::env(LAYOUT_SDC)
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
