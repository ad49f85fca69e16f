# Integration top of tx_ifft, functional mode (times in ps, capacitance in fF)

set clk_period 800
source [file join [file dirname [info script]] top_clocks.sdc]
