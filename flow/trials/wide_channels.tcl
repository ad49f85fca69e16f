# Release 2.0's macro row with both bank channels widened from 12 to 15 um, taken from the gap
# between the bank pairs (30 to 24 um), since the gcell edges nearest to overflow lay along the
# pin edges of banks 2 and 3, where wires reached the channel over the macros on M6
set macros_from_west {
  {u_twiddle MY 10.0}
  {u_bank0 MY 10.0}
  {u_bank1 R0 15.0}
  {u_bank2 MY 24.0}
  {u_bank3 R0 15.0}
}
