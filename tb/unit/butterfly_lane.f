# Butterfly lane unit test, from the repository root
rtl/twiddle_multiplier.sv
rtl/butterfly_lane.sv
tb/unit/butterfly_lane_tb.sv
