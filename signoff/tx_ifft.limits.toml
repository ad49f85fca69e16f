# Transmit IFFT and summation block: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # M8 and M9 carry the supply

[power]
macro_mw.fakeram_256x128 = 3.0     # each bank and the twiddle memory, at full rate
macro_mw.fakeram7_256x256 = 5.0    # symbol buffer, at full rate

# Core clock at SS 0.63 V 100 C; scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Deframer stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# DFE stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Register port
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained run of 12 back-to-back transforms: at most 14,000 / LANES cycles each
[[goal]]
figure = "transform_lane_cycles"
value = "bench_transform_cycles * bench_lanes"
max = 14000

# Sixteen transforms and eight bursts within one LTE symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 80357

# Outline fixed at RTL freeze: the 2:1 core that 46% starting utilization gave,
# 291.276 x 145.800 um, in a die of 295.596 x 150.120 um
[[goal]]
figure = "die_area_um2"
max = 44375
