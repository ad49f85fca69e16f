# Integration top of tx_ifft, scan shift mode (times in ps, capacitance in fF)

set clk_period 10000
source [file join [file dirname [info script]] top_clocks.sdc]
