# Port timing of tx_ifft at one corner, from the routed netlist with its parasitics or from
# the hand-off timing model in a top that holds the block as one instance, under the same
# port constraints. Writes one line a port and check: PORT CHECK SLACK_PS, or "none" where no
# path reaches the port.
# Environment: HANDOFF_VIEW (netlist or model), HANDOFF_CORNER (slow or fast),
# HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_MODEL, HANDOFF_WRAPPER, HANDOFF_OUT
source [file join [file dirname [info script]] .. flow settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set view $::env(HANDOFF_VIEW)
set suffix [dict get $corner_libraries $::env(HANDOFF_CORNER)]

# The cells' Liberty comes first in both views, so that time and capacitance units are the
# kit's.
foreach vt $cell_vts {
  foreach group [list AO_*_${suffix}_nldm_211120.lib.gz INVBUF_*_${suffix}_nldm_220122.lib.gz \
                   OA_*_${suffix}_nldm_211120.lib.gz SIMPLE_*_${suffix}_nldm_211120.lib.gz SEQ_*_${suffix}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}VT] $group]
  }
}
if {$view eq "netlist"} {
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design tx_ifft
  read_spef $::env(HANDOFF_SPEF)
} elseif {$view eq "model"} {
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_top
} else {
  error "HANDOFF MODEL FAIL: unknown view $view"
}

# Port constraints
# Every data port is timed against both clocks from the clock port's edge, with no delay
# outside, no driver and the specification's load, so that the two views see the same paths.
# The clocks are unrelated, as in the block's constraints. Both views propagate the clocks:
# the netlist through its tree, the model through its clock tree path arcs.
create_clock -name clk -period 889 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_case_analysis 0 [get_ports scan_en]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk scan_en}} {
    lappend data_inputs $port
  }
}
foreach clock {clk reg_clk} {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_load 5 [all_outputs]
set_propagated_clock [all_clocks]

# The resets are asynchronous at the pins, and hold has no meaning for them, as in the
# block's constraints.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Neither view has on-chip variation or clock uncertainty: the model is written without them,
# and the level above applies its own to the block's arcs.

# Worst slack from each input and to each output
set out [open $::env(HANDOFF_OUT) w]
set ports 0
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
    set slack none
    foreach end $ends {
      set value [get_property $end slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    puts $out "$name $check $slack"
  }
  incr ports
}
close $out
puts "Hand-off timing: $ports ports of the $view view at $::env(HANDOFF_CORNER) written to $::env(HANDOFF_OUT)"
