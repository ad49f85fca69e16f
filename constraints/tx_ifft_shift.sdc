# Scan shift mode of tx_ifft (times in ps, capacitance in fF)

# Core clock, shifting at 100 MHz
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set scan_core_budget 4000

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

source [file join [file dirname [info script]] tx_ifft_common.sdc]

# Scan enable
# The tester switches scan_en between shift and capture on the shift clock, so it is timed as
# an input of both clocks, with 40% of the period outside, into every scan flop and clock gate.
foreach clock {clk reg_clk} {
  set outside [expr {$clock eq "clk" ? $core_outside : $port_outside}]
  set_input_delay {*}$outside -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}
