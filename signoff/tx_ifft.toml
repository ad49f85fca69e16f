# Sign-off configuration of tx_ifft
include = ["signoff/tx_ifft.limits.toml", "signoff/tx_ifft.faults.toml", "signoff/tx_ifft.common.toml"]
design = "design.json"

[files]
synth = "build/synth/tx_ifft.v"
def = "build/layout/10_final.def"
gds = "build/layout/10_final.gds"

# Release 1.3, the 1.25 GHz speed grade: the core clock at 800 ps, and the block's share of the
# static drop kept at release 1.2's 1.30%, so that the level above keeps its 1.70% of the 3%
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "ir_drop_pct"
max = 1.3

# Release 2.0, the compact derivative: the die of the level above's smaller slot, reported apart
# from the outline goal at RTL freeze
[[goal]]
figure = "slot_die_area_um2"
value = "die_area_um2"
max = 37700
