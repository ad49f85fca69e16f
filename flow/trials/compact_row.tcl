# Release 2.0 macro row with the spacing that serves no pin taken in: 4 um west of the twiddle
# memory in place of 10, and 16 um between the bank pairs in place of 30, so that the strip
# between bank 3 and the symbol buffer stays about 96 um wide, as in release 1.3
set macros_from_west {
  {u_twiddle MY 4.0}
  {u_bank0 MY 10.0}
  {u_bank1 R0 12.0}
  {u_bank2 MY 16.0}
  {u_bank3 R0 12.0}
}
