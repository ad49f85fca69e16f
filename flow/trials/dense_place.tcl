# Release 2.0's macro row as release 1.3 spaces it, with a global placement density of 0.70 in
# place of 0.60. The cells fill about 55% of the area that macros, halos and blockages leave in
# the 2.0 core (40% in 1.3's), so at 0.60 the spreading pushed the read issue and sequencer
# logic out of the band below the memories into the free corners at the top of the macro row.
set place_density 0.70
