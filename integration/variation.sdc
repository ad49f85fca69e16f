# On-chip variation and clock uncertainty of the level above (times in ps)
# The same figures as the block's own constraints, so that the top and the block can be set
# side by side. The memories have a typical view only and get twice the derate.

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x256}]
if {[llength $memories]} {
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
