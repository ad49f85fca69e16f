# Release 2.0's macro row as release 1.3 spaces it, with the gates that drive each bank's and the
# twiddle memory's inputs fenced beside the macro's pins through global placement
set pin_edge_units {u_twiddle u_bank0 u_bank1 u_bank2 u_bank3}
