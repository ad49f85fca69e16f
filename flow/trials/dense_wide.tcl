# As dense_place.tcl, with both bank channels widened as in wide_channels.tcl
source [file join [file dirname [info script]] wide_channels.tcl]
set place_density 0.70
