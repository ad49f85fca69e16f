# Functional mode of tx_ifft (times in ps, capacitance in fF)

# Core clock
set clk_period 800
create_clock -name clk -period $clk_period [get_ports clk]

# Scan pairs on clk keep the 355.6 ps that the level above plans for them, 40% of the 889 ps
# period of the releases before 1.3.
set scan_core_budget 355.6

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Scan shift is off in this mode, so the scan enable of every flop and clock gate stays low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tx_ifft_common.sdc]
