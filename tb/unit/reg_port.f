# Register port unit test, from the repository root
rtl/tx_ifft_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
tb/unit/ICGx1_ASAP7_75t_L.sv
rtl/reg_port.sv
rtl/core_sync.sv
tb/unit/reg_port_tb.sv
