# Synthesis of release 2.1's patched copy with release 2.0's script
# The patched RTL maps to three patterns of joined inputs that 2.0's netlist never held, and
# 2.0's script stops on a pattern that its table does not list. That script stays as it builds
# 2.0, so this one reads it, adds the three covers to its table and runs it with the same words.
set joined_covers_more {
  AO331:A1/A2/A3             {{AO31x2 A1 B1 A2 B2 A3 B3 B C} {OR2x2 A A1 B -}}
  AO332:A1/B1/C1             {{AO221x1 A1 A2 A2 A3 B1 B2 B2 B3 C C2} {AND2x2 A A1 B -}}
  OA332:A1/B1/C1,A2/A3,B2/B3 {{AND3x1 A A2 B B2 C C2} {OR2x2 A A1 B -}}
}

set file [open [file join [file dirname [info script]] synth.tcl]]
set script [read $file]
close $file
set anchor "set joined_covers \{\n"
if {[regexp -all -indices [string map {\{ \\\{} $anchor] $script] != 1} {
  error "synth_eco.tcl: synth.tcl does not hold its table of covers once"
}
set script [string map [list $anchor "$anchor[string trim $joined_covers_more \n]\n"] $script]
eval $script
