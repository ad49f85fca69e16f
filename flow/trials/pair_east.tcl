# Second bank pair moved east into the strip, channels widened, summation between it and the symbol buffer

# Macro row, as in pair_east_open.tcl
source [file join [file dirname [info script]] pair_east_open.tcl]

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
