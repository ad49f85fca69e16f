# Modes, macros, scan, structure, crossings and port budgets of tx_ifft

[[mode]]
name = "func"
sdc = ["constraints/tx_ifft_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tx_ifft_shift.sdc"]

# Own models in which a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and its two low bits are ignored"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each taken into its domain by a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.config_request", "u_reg_port.status_acknowledge", "u_reg_port.commit_request",
        "u_core_sync.config_acknowledge", "u_core_sync.status_request", "u_core_sync.commit_acknowledge",
        "u_core_sync.core_resetting"]
reason = "handshake requests and acknowledges between the register port and the core, and the core's reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.config_hold"]
to = ["u_core_sync.config_snapshot"]
reason = "configuration word held by the register port until the core acknowledges it, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.staging[*].value", "u_reg_port.twiddle_address"]
to = ["u_core_sync.twiddle_write_data", "u_core_sync.twiddle_write_address"]
reason = "twiddle word and address held through the four-phase commit, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_sync.status_hold", "u_core_sync.status_fresh", "u_core_sync.commit_accepted"]
to = ["u_reg_port.status", "u_reg_port.status_is_fresh", "u_reg_port.commit_result"]
reason = "status and the commit answer held by the core until the register port acknowledges, loaded on the synchronized request"

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Shift mode keeps the functional budgets of the streams and the register port
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports outside the block, each way: 355.6 ps on clk in the functional mode, as the level above
# plans it, and 40% of the 10 ns period otherwise
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan enable, timed in shift mode only: 40% of the shift period outside the block
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]
