# Ingress unit test, from the repository root
rtl/tx_ifft_pkg.sv
rtl/skid_buffer.sv
rtl/crs_mask.sv
rtl/ingress.sv
tb/unit/ingress_tb.sv
