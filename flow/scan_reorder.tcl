# Scan chains of tx_ifft stitched again in clock-tree leaf order, sourced by the clock tree stage
# A scan link between two leaves of the tree gets the leaves' skew and the derate of both
# branches, which the common path does not take back, and at FF that needed a hold buffer on
# most links. Each chain now takes whole leaves, so that nearly every link stays under one
# leaf buffer. The chains keep their clocks and numbers, and their port nets and scan output
# buffers.
source [file join [file dirname [info script]] scan_rules.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain heads and tails
# The head is the net that scan_in feeds to the first scan input, behind the port buffer.
proc chain_head {index} {
  set nets [list [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $net
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[is_buffer $master] && ![string match INV* $master]} {
          foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  error "scan reorder: scan_in\[$index\] reaches no scan input"
}

set heads {}
set tails {}
for {set index 0} {$index < $scan_chains} {incr index} {
  dict set heads $index [chain_head $index]
  set tail [$block findInst "scan_out_buffer_$index"]
  if {$tail eq "NULL"} {
    error "scan reorder: chain $index has no scan output buffer"
  }
  dict set tails $index $tail
}

# Units by clock and leaf
set leaves {}
set leaf_domains {}
foreach unit [scan_units $block] {
  set first [lindex $unit 0]
  set domain [clock_port [$first findITerm CLK]]
  set leaf [[[$first findITerm CLK] getNet] getName]
  lassign [$first getLocation] x y
  dict lappend leaves $leaf [list $x $y $unit]
  dict set leaf_domains $leaf $domain
}

# Chain order
# A domain's leaves are cut by the height of their centre into bands of about equal flop count,
# one band a chain. Each chain runs east through the lower half of its leaves and back west
# through the upper half, and through each leaf in the same direction, so both of its ends lie
# near the scan pins on the west edge.
proc leaf_centre {members} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set chains {}
set index 0
foreach {domain count} $scan_chain_clocks {
  set ranked {}
  set size 0
  dict for {leaf members} $leaves {
    if {[dict get $leaf_domains $leaf] eq $domain} {
      lappend ranked [list {*}[leaf_centre $members] $members]
      incr size [llength $members]
    }
  }
  if {!$size} {
    error "scan reorder: no scan flop runs on $domain"
  }
  set ranked [lsort -real -index 1 $ranked]

  set bands [lrepeat $count {}]
  set taken 0
  foreach leaf $ranked {
    set band [expr {min($count - 1, $taken * $count / $size)}]
    lset bands $band [concat [lindex $bands $band] [list $leaf]]
    incr taken [llength [lindex $leaf 2]]
  }

  foreach band $bands {
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {increasing decreasing} {
      foreach leaf [lsort -real -$direction -index 0 $part] {
        foreach member [lsort -integer -$direction -index 0 [lindex $leaf 2]] {
          lappend order {*}[lindex $member 2]
        }
      }
    }
    if {![llength $order]} {
      error "scan reorder: chain $index of $domain has no flops"
    }
    lappend chains [list $index $domain $order [llength $band]]
    incr index
  }
}
if {$index != $scan_chains} {
  error "scan reorder: scan_chain_clocks gives $index chains, not $scan_chains"
}

# Connections
# The buffers that fed the old scan inputs and now drive nothing are taken out.
proc driver_name {net} {
  set driver [$net getFirstDriverInst]
  expr {$driver eq "NULL" ? "" : [$driver getName]}
}

set orphans {}
foreach chain $chains {
  lassign $chain index domain order leaf_count
  set previous [dict get $heads $index]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend orphans [driver_name [$scan_input getNet]]
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set tail [dict get $tails $index]
  set tail_input [$tail findITerm A]
  lappend orphans [driver_name [$tail_input getNet]]
  $tail_input connect $previous
  set last [lindex $order end]
  $tail setLocation {*}[$last getLocation]
  $tail setPlacementStatus PLACED
  puts [format "Scan chain %2d: %-8s %5d flops under %3d leaves, from %s to %s" $index $domain \
    [llength $order] $leaf_count [[lindex $order 0] getName] [$last getName]]
}

set removed 0
while {[llength $orphans]} {
  set next {}
  foreach name [lsort -unique $orphans] {
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL" || ![is_buffer [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set input_net [$input getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    if {$input_net ne "NULL"} {
      lappend next [driver_name $input_net]
    }
  }
  set orphans $next
}
puts "Scan reorder: $removed buffers of the old scan links removed"
