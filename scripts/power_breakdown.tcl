set signoff $::env(POWER_SIGNOFF_OUT)
set work $::env(POWER_WORK)
set corner $::env(POWER_CORNER)
set odb $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
set ports $signoff/power/ports.sdc
set activity $signoff/activity/activity.tcl

foreach path [list $odb $spef $ports $activity {*}$::env(POWER_LIBS)] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}
file mkdir $work

# design and workload as sign-off's power check reads them
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity
if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
  puts "applying case $::env(POWER_CASE)"
  source $::env(POWER_CASE)
}

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_named {inst name} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

proc driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# The pin through which a clock cell passes the functional clock. The test clock muxes pass A0 while test_mode
# holds S low, and the workload never raises it.
proc clock_input {inst} {
  set inputs [signal_pins $inst input]
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  if {[string match sg13g2_slgcp* [get_property $inst ref_name]]} {
    return [pin_named $inst CLK]
  }
  if {[string match sg13g2_mux2* [get_property $inst ref_name]]} {
    set select [lindex [get_property [pin_named $inst S] activity] 1]
    return [pin_named $inst [expr {$select < 0.5 ? "A0" : "A1"}]]
  }
  return ""
}

proc is_clock_sink {pin} {
  if {[get_property $pin is_register_clock]} {
    return 1
  }
  set cell [get_property [$pin instance] ref_name]
  return [expr {[string match RM_IHPSG13_* $cell] && [string match *CLK [get_property $pin lib_pin_name]]}]
}

# clock sinks and registers
set instances [sta::network_leaf_instances]
set object [dict create]
set sinks [dict create]
set registers [dict create]
foreach inst $instances {
  dict set object [plain $inst] $inst
  foreach pin [signal_pins $inst input] {
    if {[is_clock_sink $pin]} {
      dict lappend sinks [plain $inst] $pin
      if {[get_property $pin is_register_clock]} {
        dict set registers [plain $inst] $pin
      }
    }
  }
}
puts "clock sinks: [dict size $sinks] cells, registers: [dict size $registers]"

# tree cells, traced back from every sink to a pad or a register
set parent [dict create]
set role [dict create]
foreach name [dict keys $sinks] {
  dict set role $name sink
}
foreach name [dict keys $sinks] {
  set pin [lindex [dict get $sinks $name] 0]
  set source [driver [$pin net]]
  dict set parent $name [expr {$source eq "" ? "" : [plain [$source instance]]}]
  while {$source ne ""} {
    set inst [$source instance]
    set cell_name [plain $inst]
    if {[dict exists $role $cell_name]} break
    dict set role $cell_name node
    set input [clock_input $inst]
    if {$input eq "" || [dict exists $registers $cell_name]} {
      puts "FAIL: clock cell $cell_name ([get_property $inst ref_name]) has no clock input to follow"
      exit 1
    }
    set source [driver [$input net]]
    dict set parent $cell_name [expr {$source eq "" ? "" : [plain [$source instance]]}]
  }
}

# other loads on the tree nets: dummy loads, test clock paths and the report clock output
set queue [dict keys [dict filter $role value node]]
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [dict get $object $name]
  foreach output [signal_pins $inst output] {
    foreach pin [get_pins -quiet -of_objects [$output net]] {
      if {[get_property $pin direction] ne "input"} continue
      set load [plain [$pin instance]]
      if {[dict exists $role $load]} continue
      dict set role $load load
      dict set parent $load $name
      if {[clock_input [$pin instance]] ne ""} {
        lappend queue $load
      }
    }
  }
}
set tree_cells [dict size [dict filter $role value node]]
puts "clock network: $tree_cells tree cells, [dict size [dict filter $role value load]] other loads"

# power at the workload
set scene [sta::cmd_scene]
set power [dict create]
foreach inst $instances {
  dict set power [plain $inst] [sta::instance_power $inst $scene]
}

# clock and output activity, read before the registers are stilled
set toggles [dict create]
foreach inst $instances {
  set name [plain $inst]
  set clock_pin ""
  if {[dict exists $sinks $name]} {
    set clock_pin [lindex [dict get $sinks $name] 0]
  } elseif {[dict exists $role $name]} {
    set clock_pin [clock_input $inst]
  }
  set row [expr {$clock_pin eq "" ? "-" : [lindex [get_property $clock_pin activity] 0]}]
  set q_pin [pin_named $inst Q]
  if {[dict exists $registers $name] && $q_pin ne ""} {
    lappend row {*}[lrange [get_property $q_pin activity] 0 1]
  } else {
    lappend row - -
  }
  dict set toggles $name $row
}

# enable nets of the gating candidates, at their drivers
set table [open $work/nets.tsv w]
puts $table "# generated by scripts/power_breakdown.tcl from [file tail $odb] and [file tail $activity], do not edit"
puts $table [join {net driver density duty} \t]
foreach name $::env(POWER_NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "FAIL: net $name is not in the layout"
    exit 1
  }
  set source [driver $net]
  puts $table [join [list $name [plain $source] {*}[lrange [get_property $source activity] 0 1]] \t]
}
close $table

# power again with every other pin of every register still, which leaves a register's internal power to its clock pin
# Every duty is read before any activity is set, because a read after a change propagates the whole design again.
set still {}
foreach name [dict keys $registers] {
  set clock_pin [dict get $registers $name]
  foreach pin [get_pins -of_objects [$clock_pin instance]] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || $pin eq $clock_pin} continue
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_only [dict create]
foreach name [dict keys $registers] {
  dict set clock_only $name [lindex [sta::instance_power [dict get $object $name] $scene] 0]
}
foreach inst $instances {
  set name [plain $inst]
  if {[dict exists $registers $name]} continue
  if {[sta::instance_power $inst $scene] ne [dict get $power $name]} {
    puts "FAIL: $name changed when only register pins were stilled"
    exit 1
  }
}

set table [open $work/instances.tsv w]
puts $table "# generated by scripts/power_breakdown.tcl from [file tail $odb] and [file tail $activity], do not edit"
set columns {instance cell internal_w switching_w leakage_w total_w clock_pin_w clock_role clock_parent clock_density
  q_density q_duty}
puts $table [join $columns \t]
foreach inst $instances {
  set name [plain $inst]
  set row [list $name [get_property $inst ref_name] {*}[dict get $power $name]]
  lappend row [expr {[dict exists $clock_only $name] ? [dict get $clock_only $name] : "-"}]
  if {[dict exists $role $name]} {
    set parent_name [dict get $parent $name]
    lappend row [dict get $role $name] [expr {$parent_name eq "" ? "-" : $parent_name}]
  } else {
    lappend row - -
  }
  lappend row {*}[dict get $toggles $name]
  puts $table [join $row \t]
}
close $table

puts "power tables written to $work"
