# Clocks and ports of the integration top, shared by both modes
# The mode file sets clk_period before this file is read.

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk

# Ports of the top
# Every port of the top goes straight to or from one register, so each gets half of its
# clock's period outside.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
foreach clock {clk reg_clk} {
  set half [expr {[get_property [get_clocks $clock] period] / 2}]
  set inputs {}
  set outputs {}
  foreach register [get_cells -quiet *_reg] {
    if {[get_name [get_property [get_pins [get_full_name $register]/CLK] clocks]] ne $clock} {
      continue
    }
    foreach pin [get_pins [get_full_name $register]/D] {
      set port [get_ports -quiet [get_full_name [get_nets -of_objects $pin]]]
      if {[llength $port]} {
        lappend inputs $port
      }
    }
    foreach pin [get_pins [get_full_name $register]/QN] {
      set port [get_ports -quiet [get_full_name [get_nets -of_objects $pin]]]
      if {[llength $port]} {
        lappend outputs $port
      }
    }
  }
  set_input_delay $half -clock $clock $inputs
  set_output_delay $half -clock $clock $outputs
}
