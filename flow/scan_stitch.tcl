# Scan stitch of tx_ifft: chains by clock domain, ordered by the first global placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]
load_stage 4_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set units [scan_units $block]

set domains {}
foreach unit $units {
  set first [lindex $unit 0]
  set domain [clock_port [$first findITerm CLK]]
  foreach inst $unit {
    if {[clock_port [$inst findITerm CLK]] ne $domain} {
      error "scan stitch: synchronizer [$first getName] spans two clocks"
    }
  }
  set location [$first getLocation]
  dict lappend domains $domain [list [lindex $location 0] [lindex $location 1] $unit]
}

# Chains per domain, as the settings fix them
set counts {}
foreach {domain count} $scan_chain_clocks {
  if {![dict exists $domains $domain]} {
    error "scan stitch: no scan flop runs on $domain"
  }
  dict set counts $domain $count
}
foreach domain [dict keys $domains] {
  if {![dict exists $counts $domain]} {
    error "scan stitch: the settings give $domain no chain"
  }
}
if {[tcl::mathop::+ {*}[dict values $counts]] != $scan_chains} {
  error "scan stitch: scan_chain_clocks gives [tcl::mathop::+ {*}[dict values $counts]] chains, not $scan_chains"
}

# Chain order
# A domain's units are cut by height into bands of equal count, one band a chain. Each chain runs
# east along the lower half of its band and back west along the upper half, so that both of its
# ends lie near the scan pins on the west edge.
set chains {}
dict for {domain count} $counts {
  set members [dict get $domains $domain]
  set members [lsort -integer -index 1 $members]
  set size [llength $members]
  for {set c 0} {$c < $count} {incr c} {
    set band [lrange $members [expr {$c * $size / $count}] [expr {($c + 1) * $size / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set order {}
    set height 0
    foreach member [concat $lower $upper] {
      lappend order {*}[lindex $member 2]
      incr height [lindex $member 1]
    }
    lappend chains [list [expr {$height / [llength $band]}] $domain $order]
  }
}

# Connections
# Chains are numbered by clock as the settings list them, and from south to north within a
# clock. Each flop's scan input takes the previous flop's QN, so a chain inverts at every stage.
# The scan output is driven through a buffer of its own, which replaces the constant that the
# netlist ties it to.
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_constant_driver $input
      }
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
  }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  lassign $chain height domain order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  remove_constant_driver $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set last [lindex $order end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts [format "Scan chain %2d: %-8s %5d flops, band at %.1f um, from %s to %s" $index $domain [llength $order] \
    [expr {$height / double($dbu)}] [[lindex $order 0] getName] [$last getName]]
  incr index
}

save_stage 5_stitch
