# Memory paths of the routed tx_ifft: worst slack per macro and direction, and how far the
# macros' own delays can move at SS and FF before one of those paths fails
set stage_corners {slow typical fast}
source [file join [file dirname [info script]] setup.tcl]

proc fail {message} {
  puts "MEMORY PATHS FAIL $message"
  exit 1
}

# Inputs
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$layout_dir/10_final.odb"}]
set parasitics [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$layout_dir/10_final.spef"}]
set report_dir $::env(REPORT_DIR)
foreach file [list $database $parasitics $::env(LAYOUT_SDC)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
file mkdir $report_dir

# The timer takes some lines that are no SPEF without a word, so every line is checked
# against the form that the extraction writes before the timer reads the file.
proc check_spef {path} {
  set number {-?[0-9.]+(?:[eE][-+]?[0-9]+)?}
  set forms [dict create \
    header {^\*(?:SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT) } \
    map {^\*[0-9]+ \S+$} \
    ports {^\S+ [IOB]$} \
    conn {^\*(?:I \S+ [IOB] \*D \S+|P \S+ [IOB])$} \
    cap "^\[0-9\]+ \\S+(?: \\S+)? $number\$" \
    res "^\[0-9\]+ \\S+ \\S+ $number\$" \
    nets {^$}]
  set section header
  set nets 0
  set count 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    incr count
    if {$line eq ""} {
      continue
    }
    if {$section in {cap res} && [string is digit [string index $line 0]]} {
      if {[regexp [dict get $forms $section] $line]} {
        continue
      }
      break
    }
    switch -regexp -- $line {
      {^\*NAME_MAP$} { set section map }
      {^\*PORTS$} { set section ports }
      {^\*D_NET \S+ [-0-9.eE+]+$} {
        if {$section ni {map ports nets}} break
        set section net
        incr nets
      }
      {^\*CONN$} { if {$section ne "net"} break; set section conn }
      {^\*CAP$} { if {$section ne "conn"} break; set section cap }
      {^\*RES$} { if {$section ne "cap"} break; set section res }
      {^\*END$} { if {$section ni {cap res}} break; set section nets }
      default {
        if {$section eq "net" || ![regexp [dict get $forms $section] $line]} break
      }
    }
  }
  set ended [eof $file]
  close $file
  if {!$ended} {
    fail "parasitics $path line $count: unparsed line: $line"
  }
  if {$nets == 0 || $section ne "nets"} {
    fail "parasitics $path ends in its $section section after $nets nets"
  }
}

check_spef $parasitics
read_db $database
set ::clock_tree_built 1
if {[catch read_constraints message]} {
  fail "constraints $::env(LAYOUT_SDC): $message"
}
foreach corner $stage_corners {
  if {[catch {read_spef -corner $corner $parasitics} message]} {
    fail "parasitics $parasitics: $message"
  }
}

# Every driver with a load must have its wire. A complete extraction leaves only the full
# adders' CON outputs that drive nothing or stay open.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {![llength $pin]} {
    fail "parasitics: unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL" || ![llength $net]} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "input"} {
      lappend unannotated $line
      break
    }
  }
}
if {[llength $unannotated]} {
  fail "parasitics: [llength $unannotated] loaded drivers have no wire in $parasitics, such as [lindex $unannotated 0]"
}

# Memories and their path groups
# Each macro stands in its wrapper as u_macro. Paths from a macro take its clock to output
# delay, paths into it its setup or hold check.
set memories {u_bank0 u_bank1 u_bank2 u_bank3 u_twiddle u_symbol_buffer}
set found [lsort [lmap cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {get_full_name $cell}]]
set expected [lsort [lmap memory $memories {string cat $memory .u_macro}]]
if {$found ne $expected} {
  fail "memories: the design holds {$found}, not {$expected}"
}
set memory_masters [lsort -unique [lmap memory $memories {get_property [get_cells $memory.u_macro] ref_name}]]
set memory_lib_cells [get_lib_cells [lmap master $memory_masters {string cat */ $master}]]

set groups {}
foreach memory $memories {
  group_path -name ${memory}_read -from [get_cells $memory.u_macro]
  group_path -name ${memory}_write -to [get_cells $memory.u_macro]
  lappend groups ${memory}_read ${memory}_write
}

proc worst_slack {group corner delay} {
  set ends [find_timing_paths -path_group $group -corner $corner -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    fail "no $delay path in group $group at $corner"
  }
  return [get_property [lindex $ends 0] slack]
}

# The macros' derates: clock to output and checks, late and early, as factors on the typical
# view. The constraints give the clock to output 1.10 and 0.90, and the checks 1.10.
proc derate_memories {delay_late delay_early check_late check_early} {
  set_timing_derate -cell_delay -late $delay_late $::memory_lib_cells
  set_timing_derate -cell_delay -early $delay_early $::memory_lib_cells
  set_timing_derate -cell_check -late $check_late $::memory_lib_cells
  set_timing_derate -cell_check -early $check_early $::memory_lib_cells
}

proc derate_as_constrained {} {
  derate_memories 1.10 0.90 1.10 1.10
}

set report [open $report_dir/memory_paths.rpt w]
proc say {text} {
  puts $::report $text
  puts $text
}

say "Memory paths of tx_ifft"
say "Layout $database, parasitics $parasitics, constraints $::env(LAYOUT_SDC)"
say ""

# Worst slack per group as constrained
derate_as_constrained
say "Worst slack in ps as constrained (clock to output derated 1.10 late and 0.90 early, checks 1.10)"
say [format "%-22s %9s %9s %9s %9s %9s %9s %9s" group endpoints "setup SS" "setup TT" "setup FF" "hold SS" "hold TT" "hold FF"]
foreach group $groups {
  set endpoints [llength [find_timing_paths -path_group $group -corner slow -path_delay max -group_path_count 100000]]
  if {$endpoints == 0} {
    fail "group $group has no endpoint"
  }
  set row [list $endpoints]
  foreach {corner delay} {slow max typical max fast max slow min typical min fast min} {
    lappend row [worst_slack $group $corner $delay]
  }
  say [format "%-22s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $group {*}$row]
}
say ""

set detail $report_dir/memory_paths_worst.rpt
file delete $detail
foreach group $groups {
  report_checks -path_group $group -corner slow -path_delay max -format full_clock_expanded >> $detail
  report_checks -path_group $group -corner fast -path_delay min -format full_clock_expanded >> $detail
}

# Sweeps of the macros' own delays
# A group's limit is where its slack crosses zero between two factors of the sweep, or
# beyond the last one along the last step. The limit of all groups is then timed just inside
# and just outside, where it must meet and fail.
proc limit_of {factors slacks} {
  for {set index 1} {$index < [llength $factors]} {incr index} {
    set before [lindex $slacks [expr {$index - 1}]]
    set after [lindex $slacks $index]
    if {$before >= 0 && $after < 0} {
      set from [lindex $factors [expr {$index - 1}]]
      set to [lindex $factors $index]
      return [list [expr {$from + ($to - $from) * $before / ($before - $after)}] within]
    }
  }
  if {[lindex $slacks 0] < 0} {
    return [list [lindex $factors 0] failing]
  }
  set from [lindex $factors end-1]
  set to [lindex $factors end]
  set step [expr {[lindex $slacks end] - [lindex $slacks end-1]}]
  if {$step >= 0} {
    return [list {} none]
  }
  return [list [expr {$to + ($to - $from) * [lindex $slacks end] / (-$step)}] beyond]
}

# One sweep: APPLY sets the factor, GROUPS are timed at CORNER
proc sweep {title apply factors groups corner delay} {
  say $title
  say [format "%-22s %s" factor [join [lmap factor $factors {format %7.2f $factor}] " "]]
  set slacks {}
  foreach factor $factors {
    {*}$apply $factor
    foreach group $groups {
      dict lappend slacks $group [worst_slack $group $corner $delay]
    }
  }
  set limits {}
  foreach group $groups {
    set values [dict get $slacks $group]
    lassign [limit_of $factors $values] limit how
    dict set limits $group [list $limit $how]
    set shown [expr {$limit eq "" ? "none" : [format "%.3f (%s)" $limit $how]}]
    say [format "%-22s %s  limit %s" $group [join [lmap value $values {format %7.1f $value}] " "] $shown]
  }
  return $limits
}

proc scale_slow {factor} {
  derate_memories $factor 0.90 $factor 1.0
}
proc shrink_fast {factor} {
  derate_memories 1.10 $factor 1.0 $factor
}
# The late check factor follows the early one because the timer warns where early lies over
# late. It acts on setup alone, which this sweep does not read.
proc grow_hold_check {factor} {
  derate_memories 1.10 0.90 $factor $factor
}

# A factor of the sweep that bounds every group: the lowest limit of a growing sweep or the
# highest of a shrinking one, checked in the timer on both sides
proc confirm {limits apply groups corner delay growing name} {
  set bound {}
  set limiting {}
  dict for {group entry} $limits {
    lassign $entry limit how
    if {$how eq "failing"} {
      say [format "FIGURE %s below %.3f (%s fails at the first factor)" $name $limit $group]
      return
    }
    if {$limit eq ""} {
      continue
    }
    if {$bound eq "" || ($growing && $limit < $bound) || (!$growing && $limit > $bound)} {
      set bound $limit
      set limiting $group
    }
  }
  if {$bound eq ""} {
    say "FIGURE $name none"
    return
  }
  set inside [expr {$growing ? $bound - 0.005 : $bound + 0.005}]
  set outside [expr {$growing ? $bound + 0.005 : $bound - 0.005}]
  {*}$apply $inside
  foreach group $groups {
    if {[worst_slack $group $corner $delay] < 0} {
      fail [format "%s: %s fails at %.3f, inside the limit %.3f of %s" $name $group $inside $bound $limiting]
    }
  }
  {*}$apply $outside
  set slack [worst_slack $limiting $corner $delay]
  if {$slack >= 0} {
    fail [format "%s: %s still meets at %.3f, outside its limit %.3f" $name $limiting $outside $bound]
  }
  say [format "FIGURE %s %.3f (%s; meets at %.3f, fails by %.1f ps at %.3f)" $name $bound $limiting $inside [expr {-$slack}] $outside]
}

set read_groups [lsearch -all -inline $groups *_read]
set write_groups [lsearch -all -inline $groups *_write]

set factors {1.00 1.10 1.20 1.30 1.40 1.50 1.75 2.00 2.50 3.00}
set limits [sweep "Setup at SS in ps, clock to output and setup check both scaled by the factor" \
  scale_slow $factors $groups slow max]
confirm $limits scale_slow $groups slow max 1 memory_setup_scale_ss
say ""

set factors {1.00 0.90 0.80 0.70 0.60 0.50 0.40 0.30 0.20 0.10}
set limits [sweep "Hold at FF in ps, clock to output and hold check both scaled by the factor" \
  shrink_fast $factors $groups fast min]
confirm $limits shrink_fast $groups fast min 0 memory_hold_shrink_ff
say ""

set factors {1.00 1.25 1.50 1.75 2.00 2.50 3.00}
set limits [sweep "Hold at FF in ps into the macros, hold check alone scaled by the factor" \
  grow_hold_check $factors $write_groups fast min]
confirm $limits grow_hold_check $write_groups fast min 1 memory_hold_check_growth_ff
say ""
derate_as_constrained

# Cell delays at SS and FF against TT
# The worst setup path of each group at SS and the worst hold path at FF are timed again at
# TT through the same pins. Each arc from an input to an output of one standard cell counts,
# the macros' arcs and the wires do not.
proc path_cells {end} {
  set points [get_property $end points]
  set arcs {}
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "output" && [get_cells -of_objects $previous_pin] eq $cell
          && ![string match fakeram* [get_property $cell ref_name]]} {
        lappend arcs [get_full_name $pin] [expr {$arrival - $previous_arrival}]
      }
    }
    set previous [list $pin $arrival]
  }
  return $arcs
}

proc same_path {end corner delay} {
  set start [get_property $end startpoint]
  set launch [get_cells -quiet -of_objects $start]
  set options [list -from [expr {[llength $launch] ? $launch : $start}] -to [get_property $end endpoint]]
  foreach point [lrange [get_property $end points] 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend options -through $pin
    }
  }
  set ends [find_timing_paths {*}$options -corner $corner -path_delay $delay]
  if {![llength $ends]} {
    fail "no path at $corner through the pins of [get_full_name $start] to [get_full_name [get_property $end endpoint]]"
  }
  return [lindex $ends 0]
}

proc cell_ratio {corner delay} {
  set total 0.0
  set typical 0.0
  set count 0
  foreach group $::groups {
    set end [lindex [find_timing_paths -path_group $group -corner $corner -path_delay $delay] 0]
    set arcs [path_cells $end]
    set typical_arcs [path_cells [same_path $end typical $delay]]
    if {[dict keys $arcs] ne [dict keys $typical_arcs]} {
      fail "$group: the path at TT does not pass the cells of the path at $corner"
    }
    dict for {pin value} $arcs {
      set total [expr {$total + $value}]
      set typical [expr {$typical + [dict get $typical_arcs $pin]}]
      incr count
    }
  }
  if {$count == 0 || $typical <= 0} {
    fail "no standard cell arc on the memory paths at $corner"
  }
  return [list [expr {$total / $typical}] $count $total $typical]
}

lassign [cell_ratio slow max] ratio count total typical
say [format "FIGURE cell_delay_ratio_ss_tt %.3f (%d cell arcs on the worst setup path of each group, %.1f ps at SS, %.1f ps at TT)" \
  $ratio $count $total $typical]
lassign [cell_ratio fast min] ratio count total typical
say [format "FIGURE cell_delay_ratio_ff_tt %.3f (%d cell arcs on the worst hold path of each group, %.1f ps at FF, %.1f ps at TT)" \
  $ratio $count $total $typical]
say ""

# The stage behind the macros
# The registers that take the read data sit in the bank channels, and their paths to the
# lanes, the transpose, the twiddle selection and the summation carry the long wire of the read.
say "Worst setup slack at SS in ps from the registers that take the read data"
set stages {
  u_engine.u_bank_mux.read_data*        u_engine.u_read_shuffle.*
  u_engine.u_bank_mux.read_data*        u_engine.u_transpose.*
  u_engine.u_bank_mux.read_data*        u_summation.*
  u_engine.u_bank_mux.twiddle_data*     u_engine.u_twiddle_select.*
  u_engine.u_bank_mux.twiddle_previous* u_engine.u_twiddle_select.*
  u_engine.u_bank_mux.symbol_read_data* u_summation.*
}
foreach {from to} $stages {
  set starts [get_cells -quiet $from]
  set ends [get_cells -quiet $to]
  if {![llength $starts] || ![llength $ends]} {
    fail "no register matches $from or $to"
  }
  set end [lindex [find_timing_paths -from $starts -to $ends -corner slow -path_delay max] 0]
  if {$end eq ""} {
    fail "no path from $from to $to"
  }
  say [format "%-38s to %-28s %9.1f at %s" $from $to [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

close $report
puts "MEMORY PATHS PASS, report in $report_dir/memory_paths.rpt"
