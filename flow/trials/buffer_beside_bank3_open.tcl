# Symbol buffer beside bank 3 and channels widened, as buffer_beside_bank3.tcl, with no region

# The symbol buffer faces west across a channel of its own behind bank 3, and the east end of
# the north edge is left to the summation.
set macros_from_west {
  {u_twiddle MY 10.0}
  {u_bank0 MY 10.0}
  {u_bank1 R0 16.0}
  {u_bank2 MY 30.0}
  {u_bank3 R0 16.0}
  {u_symbol_buffer R0 14.0}
}
set macros_from_east {}
