# Sign-off configuration of release 2.1, the register map change made as a metal-only ECO on
# release 2.0's routed layout
include = ["signoff/tx_ifft.limits.toml", "signoff/tx_ifft_eco.faults.toml", "signoff/tx_ifft.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/tx_ifft.v"
def = "build/eco/layout/10_final.def"
gds = "build/eco/layout/10_final.gds"

# Release 2.0's goals: the core clock at 800 ps, the block's 1.30% of the static drop, and the
# die of the level above's smaller slot
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "ir_drop_pct"
max = 1.3

[[goal]]
figure = "slot_die_area_um2"
value = "die_area_um2"
max = 37700

# The base layers, ports, pins and clock tree of release 2.0 stay, and so does every layer that
# the new connections do not use.
[frozen]
start = "build/layout/10_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# No cell is added, removed, moved or resized, and only the nets that the patch changes are
# routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the patch changes, as its patch stage lists them: the six spare gates' inputs and
# outputs, the nets that gain or lose a load, and the two spare groups' tie nets
[[goal]]
figure = "nets_rerouted"
max = 17
