# Static drop of one supply net, with the macro power as stated and as scaled to the clk period
if {[catch {
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net $::env(IR_NET)

# Resistance of each layer and cut
# The kit gives kOhm per um at the minimum width and per cut, and the solver takes ohms per square
# and per cut. The kit has nothing for M8 and M9, and they take the value of the layer below, as
# they do in sign-off.
set text [read [set file [open $::env(IR_SETRC)]]]
close $file
set ohms {}
foreach {line kind name kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || ![string is double -strict $kohms]} {
    error "input: cannot read the line '$line' of $::env(IR_SETRC)"
  }
  set factor [expr {$kind eq "layer" ? [$layer getWidth] / double([$tech getDbUnitsPerMicron]) : 1.0}]
  dict set ohms $name [expr {$kohms * 1e3 * $factor}]
}
set below {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set name [$layer getName]
  if {[dict exists $ohms $name]} {
    dict set below [$layer getType] [dict get $ohms $name]
  } elseif {[dict exists $below [$layer getType]]} {
    dict set ohms $name [dict get $below [$layer getType]]
  }
  if {[dict exists $ohms $name]} {
    $layer setResistance [dict get $ohms $name]
  }
}
puts "Ohms per square or cut: [join [lmap {name value} $ohms {format %s=%.4g $name $value}]]"

# Workload power of each instance, in W
set file [open $::env(IR_POWER)]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "input: $::env(IR_POWER) line 1 is not the expected header"
}
set workload {}
set number 1
while {[gets $file line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] || [lindex $fields 5] < 0} {
    error "input: $::env(IR_POWER) line $number cannot be read"
  }
  dict set workload [lindex $fields 0] [lindex $fields 5]
}
close $file

# Macro power on top of the workload: master, the specification's mW, scaled mW
set macro_mw {}
set file [open $::env(IR_MACROS)]
while {[gets $file line] >= 0} {
  lassign $line master specification scaled
  dict set macro_mw $master [dict create specification $specification scaled $scaled]
}
close $file

# The database keeps the DEF's escapes, which the power file does not have.
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $workload $name]} {
    incr missing
    continue
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![dict exists $macro_mw $master]} {
    error "input: the specification gives no power for the macro $master"
  }
  lappend instances [list $inst [dict get $workload $name] [expr {[dict exists $macro_mw $master] ? $master : ""}]]
  dict unset workload $name
}
if {$missing > 0 || [dict size $workload] > 0} {
  error "input: $missing instances have no power and [dict size $workload] powers no instance"
}

# Solve for each macro power
# The solver feeds the net at every node of its pins, the M9 straps, as sign-off does.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach power {specification scaled} {
  set total 0.0
  foreach entry $instances {
    lassign $entry inst watts master
    if {$master ne ""} {
      set watts [expr {$watts + [dict get $macro_mw $master $power] * 1e-3}]
    }
    set total [expr {$total + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  puts [format "%s: %.3f mW on %d instances" $power [expr {$total * 1e3}] [llength $instances]]
  if {[catch {analyze_power_grid -net $net -source_type FULL -voltage_file $::env(IR_OUT)/$power.$net.voltage.csv} message]} {
    error "solver: $net with the $power macro power: $message"
  }
}
} message]} {
  if {![regexp {^(input|solver): } $message]} {
    set message "input: $message"
  }
  puts "IR SCALED FAIL $message"
  exit 1
}
