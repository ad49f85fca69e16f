# Second bank pair moved east into the strip, channels widened, summation between it and the symbol buffer

# Macro row
# The gap between bank 1 and bank 2 grows to 70 um, wider than any gap that gets a blockage,
# so the engine may fill it.
set macros_from_west {
  {u_twiddle MY 10.0}
  {u_bank0 MY 10.0}
  {u_bank1 R0 16.0}
  {u_bank2 MY 70.0}
  {u_bank3 R0 16.0}
}

# Summation between the second channel, the symbol buffer and the DFE pins
# Global placement keeps everything else out of the region, so the boxes give the
# summation's 3,965 um2 of cells about 8,800 um2: the strip left between bank 3 and the
# symbol buffer, and the band under it east of the second channel's mouth. A band 12 um deep
# along the south edge stays free for the egress and the DFE port buffers.
set unit_regions {
  u_summation {
    {198.0 14.0 293.436 62.4}
    {210.0 62.4 258.5 147.96}
  }
}
source [file join [file dirname [info script]] unit_regions.tcl]
