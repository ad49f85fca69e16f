# Scan shift mode of tx_ifft (times in ps, capacitance in fF)

# Core clock, shifting at 100 MHz
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Scan enable is held high for the whole shift, so the chains and open clock gates are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tx_ifft_common.sdc]
