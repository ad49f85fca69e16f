# Copy of a clock tree database with one register moved onto the clock port's net, for the clock
# tree check's own test
# Environment: CHECK_DB (the database), BROKEN_DB (the copy)
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match u_engine.* [$inst getName]]} {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne $root} {
      $pin disconnect
      $pin connect $root
      puts "Broken tree: [$inst getName] on [$root getName]"
      break
    }
  }
}
write_db $::env(BROKEN_DB)
