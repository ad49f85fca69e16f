# The kit's Liberty at one corner, for the own timing checks
# The cells come first, so that time and capacitance units are the kit's.
source [file join [file dirname [info script]] .. flow settings.tcl]

proc read_kit_liberty {corner with_macros} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set suffix [dict get $::corner_libraries $corner]
  foreach vt $::cell_vts {
    foreach group [list AO_*_${suffix}_nldm_211120.lib.gz INVBUF_*_${suffix}_nldm_220122.lib.gz \
                     OA_*_${suffix}_nldm_211120.lib.gz SIMPLE_*_${suffix}_nldm_211120.lib.gz SEQ_*_${suffix}_nldm_220123.lib] {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}VT] $group]
    }
  }
  if {$with_macros} {
    foreach macro $::macro_masters {
      read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
  }
}
