# Ports, derates and crossings of tx_ifft, shared by both modes
# The mode file sets clk_period and scan_core_budget, creates the clocks and holds scan_en before
# this file is read.

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays get twice the derate of the cells, and
# their setup and hold checks grow by the same 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

# Every output holds until the receiving register's hold time and the level above's clock
# spread have passed, as the specification derives under Clocks, resets and test.
set output_hold -45

# Deframer stream
set deframer_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 355 $deframer_inputs
set_input_delay {*}$core_outside -min 0 $deframer_inputs
set_output_delay {*}$core_outside -max 355 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min $output_hold [get_ports s_axis_tready]

# DFE stream
set dfe_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tdest[*]}]
set_input_delay {*}$core_outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 400 $dfe_outputs
set_output_delay {*}$core_outside -min $output_hold $dfe_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_outside -max 5000 $register_inputs
set_input_delay {*}$port_outside -min 0 $register_inputs
set_output_delay {*}$port_outside -max 5000 $register_outputs
set_output_delay {*}$port_outside -min $output_hold $register_outputs

# Scan ports
# Chain 0 runs on reg_clk and chains 1 to 15 on clk, as the layout stitches them, and each scan
# port is timed on its chain's clock. Once the chains are stitched, a port that reaches a flop
# of the other clock, or no flop while other scan ports do, stops these constraints. The tester
# and package take the budget below each way.
# The walk from the port passes buffers and inverters only, which repair may chain up. The
# timers give a port's net through its terminal, since a layout need not name the net after the
# port; synthesis, which has no terminals, finds it by the port's name.
# The pair on reg_clk has 40% of its 10 ns period, and the pairs on clk the mode's budget.
proc port_net {port} {
  if {[llength [info commands ::sta::find_pin]]} {
    return [[[sta::find_pin [get_full_name $port]] term] net]
  }
  return [get_nets -quiet [get_full_name $port]]
}

proc scan_register_clock {port} {
  set direction [get_property $port direction]
  set across [expr {$direction eq "input" ? "output" : "input"}]
  set pins [get_pins -quiet -of_objects [port_net $port] -filter "direction==$direction"]
  for {set level 0} {$level < 12 && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
      if {[llength $clock_pins]} {
        return [get_name [lindex [get_property [lindex $clock_pins 0] clocks] 0]]
      }
      set cell_pins [get_pins -quiet -of_objects $cell -filter "direction==$across"]
      if {[llength $cell_pins] == 1} {
        lappend next {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $cell_pins] -filter "direction==$direction"]
      }
    }
    set pins $next
  }
  return ""
}

set scan_reached {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  regexp {\[([0-9]+)\]} $name -> chain
  set clock [expr {$chain == 0 ? "reg_clk" : "clk"}]
  set reached [scan_register_clock $port]
  if {$reached ne "" && $reached ne $clock} {
    error "scan port $name reaches a flop on $reached, and chain $chain runs on $clock"
  }
  dict set scan_reached $name $reached

  set outside [expr {$clock eq "clk" ? $core_outside : $port_outside}]
  set budget [expr {$clock eq "clk" ? $scan_core_budget : 0.4 * [get_property [get_clocks $clock] period]}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max $budget $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max $budget $port
    set_output_delay {*}$outside -min $output_hold $port
  }
}
set scan_unreached [dict keys [dict filter $scan_reached value {}]]
if {[llength $scan_unreached] && [llength $scan_unreached] < [dict size $scan_reached]} {
  error "scan ports reach no flop while the other chains are stitched: $scan_unreached"
}

# Resets
# Both resets are asynchronous at the pins and go only into reset synchronizers. The input
# delay gives each a start on its own clock, the maximum delay bounds the wire to the first
# stage by one core clock period, and hold has no meaning for an asynchronous edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between reg_clk and clk
# Every path between the two clocks ends at a two-flop synchronizer or at a register that
# loads held data after a synchronized request. One core clock period bounds the data
# skew against the request, and hold has no meaning between unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
