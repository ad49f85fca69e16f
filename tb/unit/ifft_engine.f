# IFFT engine unit test with the memory models, from the repository root
rtl/tx_ifft_pkg.sv
rtl/clock_gate.sv
rtl/ram_256x128.sv
rtl/ram_256x256.sv
sim/models/fakeram_256x128.v
sim/models/fakeram7_256x256.v
tb/unit/ICGx1_ASAP7_75t_L.sv
rtl/twiddle_multiplier.sv
rtl/butterfly_lane.sv
rtl/read_shuffle.sv
rtl/twiddle_select.sv
rtl/gearbox.sv
rtl/write_shuffle.sv
rtl/transpose.sv
rtl/bank_mux.sv
rtl/read_issue.sv
rtl/sequencer.sv
rtl/ifft_engine.sv
tb/unit/ifft_engine_tb.sv
