# Clock domains and synchronizer stages of scan flops, for the scan stitch and its check

# The clock pin is traced back through clock gates and buffers to the clock port that feeds it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "the clock of [[$iterm getInst] getName] passes through [$driver getName] ($master)"
    }
  }
  error "the clock of [[$iterm getInst] getName] comes from no port"
}

# Synchronizer flops are the registers stage1 and stage2 of a sync_2ff or reset_sync instance.
proc synchronizer_stage {name} {
  if {[regexp {^(.*[./])stage([12])(\$.*)?$} $name -> prefix stage]} {
    return [list $prefix $stage]
  }
  return {}
}

# Buffers and inverters, which scan connections and clocks may pass through
proc is_buffer {master} {
  regexp {^(BUF|HB|INV|CKINV)} $master
}

# Scan units
# A synchronizer's two stages stay together as one unit, first stage then second, so that no
# chain ends on a first stage and the first stage drives nothing but its own second stage.
proc scan_units {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }

  set second_stages {}
  dict for {name inst} $flops {
    lassign [synchronizer_stage $name] prefix stage
    if {$stage eq "2"} {
      dict lappend second_stages $prefix $inst
    }
  }

  set units {}
  dict for {name inst} $flops {
    lassign [synchronizer_stage $name] prefix stage
    if {$stage eq ""} {
      lappend units [list $inst]
    } elseif {$stage eq "1"} {
      if {![dict exists $second_stages $prefix] || [llength [dict get $second_stages $prefix]] != 1} {
        error "scan: synchronizer first stage $name has no single second stage"
      }
      lappend units [list $inst [dict get $second_stages $prefix]]
    }
  }
  if {[tcl::mathop::+ {*}[lmap unit $units {llength $unit}]] != [dict size $flops]} {
    error "scan: a synchronizer second stage has no first stage"
  }
  return $units
}
