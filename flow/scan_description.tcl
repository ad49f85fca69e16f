# Scan chains of a stitched stage of tx_ifft, traced through the database's connections
# Environment: SCAN_STAGE, SCAN_DESCRIPTION, and the layout stages' LAYOUT_DIR and LAYOUT_THREADS
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]
set stage $::env(SCAN_STAGE)
load_stage $stage
set block [ord::get_db_block]

# Scan inputs and scan outputs that a net reaches through buffers and inverters, with the number
# of inversions on the way. A flop's QN also drives its logic and maybe a data output, which are
# not followed.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_buffer $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
  }
  return $found
}

# Chains
# Each flop holds the value shifted in at scan_in, inverted where its polarity is 1. A flop
# captures its scan input and drives its complement on QN.
set total 0
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan description: no port scan_in\[$index\]"
  }
  set net [$bterm getNet]
  set polarity 0
  set flops {}
  set clock ""
  while 1 {
    set found [scan_loads $net]
    if {[llength $found] != 1} {
      error "scan description: chain $index, after [llength $flops] flops [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    lassign [lindex $found 0] kind target inversions
    set polarity [expr {($polarity + $inversions) % 2}]
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        error "scan description: chain $index ends at $target"
      }
      break
    }
    set flop_clock [clock_port [$target findITerm CLK]]
    if {$clock eq ""} {
      set clock $flop_clock
    } elseif {$flop_clock ne $clock} {
      error "scan description: chain $index mixes $clock and $flop_clock at [$target getName]"
    }
    lappend flops [list [string map {\\ {}} [$target getName]] $polarity]
    if {[llength $flops] > 100000} {
      error "scan description: chain $index does not end"
    }
    set polarity [expr {1 - $polarity}]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan description: [$target getName] drives nothing from QN"
    }
  }
  lappend chains [list $index $clock $polarity $flops]
  incr total [llength $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  error "scan description: [expr {$scan_flops - $total}] of $scan_flops scan flops are on no chain"
}

# Scan enable
# Every scan flop's SE and every clock gate's test enable must hang on scan_en with one polarity.
proc enable_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
      } elseif {$pin eq "SE"} {
        lappend found [list $master [expr {$inversions % 2}]]
      }
    }
  }
  return $found
}
set enables [enable_loads [[$block findBTerm scan_en] getNet]]
set polarities [lsort -unique [lmap load $enables {lindex $load 1}]]
set enabled_flops [llength [lsearch -all -index 0 $enables SDFH*]]
set enabled_gates [llength [lsearch -all -index 0 $enables ICG*]]
if {[llength $polarities] != 1 || $enabled_flops != $scan_flops} {
  error "scan description: scan_en reaches $enabled_flops of $scan_flops scan flops, with polarities $polarities"
}
set active [expr {$polarities == 0 ? "high" : "low"}]

# Case values of the shift mode, as its constraints set them
set ::env(LAYOUT_SDC) [file join [file dirname [info script]] .. constraints tx_ifft_shift.sdc]
read_constraints
set written $::env(SCAN_DESCRIPTION).sdc
write_sdc -no_timestamp $written
set cases {}
set sdc [open $written]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $line -> value port]} {
    lappend cases "$port $value"
  }
}
close $sdc
file delete $written

# Description
set out [open $::env(SCAN_DESCRIPTION) w]
puts $out "# Scan chains of tx_ifft, traced in the database of stage $stage"
puts $out "# Generated by flow/scan_description.tcl; do not edit"
puts $out "design tx_ifft"
puts $out "stage $stage"
puts $out "chains [llength $chains] flops $total"
puts $out "enable scan_en active $active flops $enabled_flops clock_gates $enabled_gates"
if {[llength $cases]} {
  foreach case $cases {
    puts $out "case shift $case"
  }
} else {
  puts $out "case shift none"
}
foreach chain $chains {
  lassign $chain index clock polarity flops
  puts $out "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $flops] $polarity"
}
foreach chain $chains {
  lassign $chain index clock polarity flops
  set position 0
  foreach flop $flops {
    puts $out "flop $index $position [lindex $flop 0] [lindex $flop 1]"
    incr position
  }
}
close $out
puts "Scan description of $stage: [llength $chains] chains, $total flops, scan_en active $active"
