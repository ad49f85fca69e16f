# Sign-off configuration of release 1.2, the register map change made as a metal-only ECO on
# release 1.1's routed layout
include = ["signoff/tx_ifft.limits.toml", "signoff/tx_ifft.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/tx_ifft.v"
def = "build/eco/layout/10_final.def"
gds = "build/eco/layout/10_final.gds"

# The base layers, ports, pins and clock tree of release 1.1 stay, and so does every layer that
# the changed nets do not use.
[frozen]
start = "build/layout/10_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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

# The nets that the patch changes, as its patch stage lists them: 19 spare gates' inputs and
# outputs, the nets whose loads moved, and the spare groups' tie nets
[[goal]]
figure = "nets_rerouted"
max = 44
