# Sign-off configuration of tx_ifft
include = ["signoff/tx_ifft.limits.toml", "signoff/tx_ifft.faults.toml", "signoff/tx_ifft.common.toml"]
design = "design.json"

[files]
synth = "build/synth/tx_ifft.v"
def = "build/layout/10_final.def"
gds = "build/layout/10_final.gds"
