# Second bank pair moved east and channels widened, as pair_east.tcl, with no region

# The gap between bank 1 and bank 2 grows to 70 um, wider than any gap that gets a blockage,
# so the engine may fill it.
set macros_from_west {
  {u_twiddle MY 10.0}
  {u_bank0 MY 10.0}
  {u_bank1 R0 16.0}
  {u_bank2 MY 70.0}
  {u_bank3 R0 16.0}
}
