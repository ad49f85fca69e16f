# Scan stitch of tx_ifft: chains by clock domain, ordered by the first global placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_rules.tcl]
load_stage 4_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan units
# A synchronizer's two stages stay together as one unit, first stage then second, so that no
# chain ends on a first stage and the first stage drives nothing but its own second stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}

set units {}
set second_stages {}
dict for {name inst} $flops {
  lassign [synchronizer_stage $name] prefix stage
  if {$stage eq "2"} {
    dict lappend second_stages $prefix $inst
  }
}
dict for {name inst} $flops {
  lassign [synchronizer_stage $name] prefix stage
  if {$stage eq ""} {
    lappend units [list $inst]
  } elseif {$stage eq "1"} {
    if {![dict exists $second_stages $prefix] || [llength [dict get $second_stages $prefix]] != 1} {
      error "scan stitch: synchronizer first stage $name has no single second stage"
    }
    lappend units [list $inst [dict get $second_stages $prefix]]
  }
}
if {[tcl::mathop::+ {*}[lmap unit $units {llength $unit}]] != [dict size $flops]} {
  error "scan stitch: a synchronizer second stage has no first stage"
}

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

# Chains per domain
# Each domain gets chains in proportion to its flops, at least one, by the largest remainder.
set total [llength $units]
set exact {}
set counts {}
dict for {domain members} $domains {
  dict set exact $domain [expr {double($scan_chains) * [llength $members] / $total}]
  dict set counts $domain [expr {max(1, int([dict get $exact $domain]))}]
}
while {[tcl::mathop::+ {*}[dict values $counts]] < $scan_chains} {
  set domain [lindex [lsort -real -decreasing -index 1 [lmap {d e} $exact {list $d [expr {$e - [dict get $counts $d]}]}]] 0 0]
  dict incr counts $domain
}
while {[tcl::mathop::+ {*}[dict values $counts]] > $scan_chains} {
  set candidates [lmap {d e} $exact {expr {[dict get $counts $d] > 1 ? [list $d [expr {$e - [dict get $counts $d]}]] : [continue]}}]
  set domain [lindex [lsort -real -increasing -index 1 $candidates] 0 0]
  dict incr counts $domain -1
}

# Chain order
# A domain's units are cut by height into bands of equal count, one band a chain. Each chain runs
# east along the lower half of its band and back west along the upper half, so that both of its
# ends lie near the scan pins on the west edge.
set chains {}
dict for {domain members} $domains {
  set count [dict get $counts $domain]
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
set chains [lsort -integer -index 0 $chains]

# Connections
# Chains are numbered from south to north like the scan pins. Each flop's scan input takes the
# previous flop's QN, so a chain inverts at every stage. The scan output is driven through a
# buffer of its own, which replaces the constant that the netlist ties it to.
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
