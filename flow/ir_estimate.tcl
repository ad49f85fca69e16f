# Static drop of tx_ifft's grid at the stage IR_STAGE, as an estimate ahead of sign-off
# Cells toggle at a flat activity, and each macro draws the specification's analysis power.
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(IR_STAGE)
load_stage $stage
set ::clock_tree_built [expr {$stage ne "6_place"}]
read_constraints
estimate_parasitics -placement

set limits [read [set file [open signoff/tx_ifft.limits.toml]]]
close $file
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![regexp "macro_mw\\.$master\\s*=\\s*(\[0-9.\]+)" $limits -> power_mw]} {
      error "ir estimate: the specification gives no power for $master"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
  }
}

set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
report_power

foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $layout_dir/${stage}_ir_$net.csv
}
