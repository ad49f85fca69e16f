# Scan swap of tx_ifft: every flop becomes its scan twin, with its scan enable on scan_en
source [file join [file dirname [info script]] setup.tcl]
load_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has the pins of DFFHQN plus SE and SI, and QN has the same polarity in both, so each
# flop is rebuilt under its own name with the same nets. Scan flops have no reset pin, so any
# other flop type in the netlist stops the stage.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx\d+)(_.*)$} $master -> base suffix]} {
    set twin [$db findMaster [dict get $scan_twins $base]$suffix]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "scan swap: $name is a $master, which has no scan twin"
  }
}
puts "Scan swap: $swapped flops now scan flops"

save_stage 3_scan
