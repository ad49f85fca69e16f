# Symbol buffer beside bank 3, channels widened, summation east of the second bank pair

# Macro row, as in buffer_beside_bank3_open.tcl
source [file join [file dirname [info script]] buffer_beside_bank3_open.tcl]

# Summation between the second channel, the symbol buffer and the DFE pins
# Global placement keeps everything else out of the region, so the boxes give the
# summation's 3,965 um2 of cells about 8,000 um2. A band 12 um deep along the south edge stays
# free for the egress and the DFE port buffers.
set unit_regions {
  u_summation {
    {158.0 14.0 262.0 62.4}
    {218.0 62.4 262.0 130.0}
  }
}
source [file join [file dirname [info script]] unit_regions.tcl]
