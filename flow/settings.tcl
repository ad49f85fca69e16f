# Layout settings of tx_ifft, by stage (lengths in um)

# Libraries
set cell_vts {L SL}
set macro_masters {fakeram_256x128 fakeram7_256x256}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set corner_libraries {slow SS typical TT fast FF}

# Floorplan
set core_utilization 0.46
set core_aspect 0.5
set core_margin 2.16

# Release 2.0's outline: the largest 2:1 core on the site and row grid in a die of at most
# 37,700 um2 (4,960 sites by 496 rows), with the same margin as the outline frozen at RTL freeze
# (291.276 x 145.800 um, which release 1.3 keeps at its commit). The floorplan still prints the
# outline that 46% would give on the netlist at hand.
set frozen_core {267.84 133.92}
# The cells and macros fill this core to about 56% at the start, so the floorplan check holds the
# start to this ceiling.
set start_utilization_max 0.57

# Macro row along the north edge: instance, orientation, space from the previous macro or the core edge.
# Each bank pair faces across its channel, the twiddle memory faces east and the symbol buffer west.
# The bank channels are 15 um wide, taken from the gap between the pairs: at 12 um the gcell
# edges nearest to overflow lay along the pin edges of banks 2 and 3, where wires reached the
# channel over the macros on M6.
set macros_from_west {
  {u_twiddle MY 10.0}
  {u_bank0 MY 10.0}
  {u_bank1 R0 15.0}
  {u_bank2 MY 24.0}
  {u_bank3 R0 15.0}
}
set macros_from_east {
  {u_symbol_buffer R0 0.0}
}
set macro_halo 1.5
set channel_max_width 20.0
set channel_mouth_depth 12.0
set channel_mouth_overhang 4.0
set gap_max_width 40.0
set tap_distance 25

# Units held to a region of their own: unit, then its boxes {x0 y0 x1 y1}. None today.
set unit_regions {}

# Pins, as fractions of the edge from its south or west end
set pin_order_file flow/pin_order.txt
set pin_spans {
  deframer {south 0.10 0.52}
  dfe      {south 0.56 0.98}
  west     {west  0.03 0.33}
}
set pin_layers {south M5 west M4}
set pin_length 0.192

# Power grid
# M7 at half the mesh pitch, since most of the static drop at 800 ps arose on M6 and M7 between
# M7 straps 21.6 um apart
set grid_straps {
  M5 {width 0.12  spacing 0.072 pitch 5.4  offset 2.7}
  M6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
  M7 {width 0.544 spacing 0.16  pitch 10.8 offset 5.4}
  M8 {width 1.6   spacing 1.0   pitch 21.6 offset 5.4}
  M9 {width 1.6   spacing 1.0   pitch 21.6 offset 5.4}
}
set ir_activity 0.2

# Scan
set scan_chains 16
# Chains of each clock, numbered in this order from scan_in[0]. The constraints name the same
# clock for each scan port and stop on a chain that reaches another.
set scan_chain_clocks {reg_clk 1 clk 15}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_max_fanout 100

# Placement
# The cells fill about 55% of the area that the macros, halos and blockages leave. At 0.60 the
# spreading pushed the read issue and sequencer logic out of the band below the memories into
# the free corners at the top of the macro row, beside the address pins, and their address
# wires crossed the row on M6.
set place_density 0.70
# Global placement spreads cells where routes would fill more than 80% of a gcell. At the
# default of 100% the bank multiplexer's routes overflowed beside the middle bank pair.
set place_route_target 0.80

# Spare cells for metal-only changes, one group at each point of a grid over the core below the
# memories, with every input tied low. Every second group also holds a spare flop on clk, which
# the clock tree stage hangs on the nearest ungated leaf once the tree is built.
set spare_group {INVx2 2 BUFx2 2 BUFx4 1 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1}
set spare_flop DFFHQNx1
set spare_columns 10
set spare_rows 5
set spare_tie TIELOx1
# Groups beside the units where late register and control changes land, by unit and count. The
# grid's nearest groups lay 45 to 70 um from the register port and the status counters.
set spare_unit_groups {u_reg_port 2 u_core_sync 2 u_engine.u_sequencer 1}

# Clock tree
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 45
set clock_ndr half
set setup_margin 10
# Repair aims hold 15 ps above the limit at SS and FF. Detailed routing and sign-off's own
# extraction take 3 to 7 ps of it back: with 2 ps the routed block passed hold at FF by
# 4.3 ps, with 10 by 6.7 ps and with 15 by 9.7 ps (runs/route_hold.rst). A level above that
# times the block flat sees its hold a few ps worse than the block does alone.
set hold_margin 15
# Hold into the memories is repaired once more with the macros' checks at 1.5 times their
# typical view, so that the writes still hold at FF if a real view asks that much.
set memory_hold_check 1.5

# ECO on the routed block
# Register inputs under this hold slack at FF on the flow's extraction get a spare buffer.
# Sign-off's extraction read 1 to 2 ps more hold than the flow's on the port paths that end thinnest.
set eco_hold_target 11
set eco_max_changes 40

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set route_time_limit 5400

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
