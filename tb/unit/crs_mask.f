# CRS mask unit test, from the repository root
rtl/crs_mask.sv
tb/unit/crs_mask_tb.sv
