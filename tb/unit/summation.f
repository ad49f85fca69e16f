# Summation and egress unit test, from the repository root
rtl/tx_ifft_pkg.sv
rtl/clock_gate.sv
tb/unit/ICGx1_ASAP7_75t_L.sv
rtl/skid_buffer.sv
rtl/phase_rotator.sv
rtl/summation.sv
rtl/egress.sv
tb/unit/summation_tb.sv
