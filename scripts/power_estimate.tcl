# power of a placed or clock-tree database at the typical corner with the workload's activity
# The activity is sign-off's for release 1.2, applied by name. Pins behind a clock gate take the clock's rate times
# the share of cycles in which the gate's enable is high, since the timer would give them the full clock rate.
foreach library $::env(ESTIMATE_LIBS) {
  read_liberty $library
}
read_db $::env(ESTIMATE_ODB)
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)
set clock_rate [lindex $::so::activity(clk) 0]

# gated trees
# ESTIMATE_DUTIES pairs a gate name pattern with its enable's duty, where the enable's own activity is not annotated.
set duties {}
if {[info exists ::env(ESTIMATE_DUTIES)]} {
  set duties $::env(ESTIMATE_DUTIES)
}
set block [ord::get_db_block]
proc tree_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      lappend pins "[$inst getName]/[[$output getMTerm] getName]"
      lappend pins {*}[tree_pins [$output getNet]]
    }
  }
  return $pins
}
set gated_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [get_pins [$inst getName]/GATE]
  lassign [get_property $enable activity] rate duty origin
  foreach {pattern share} $duties {
    if {[string match $pattern [$inst getName]]} {
      set duty $share
      set origin given
    }
  }
  set pins [tree_pins [[$inst findITerm GCLK] getNet]]
  foreach pin $pins {
    set object [get_pins -quiet $pin]
    if {$object ne ""} {
      sta::set_power_pin_activity $object [expr {$clock_rate * $duty}] 0.5
      incr gated_pins
    }
  }
  puts [format "estimate gate %-60s enable duty %.3f (%s), %d tree pins" [$inst getName] $duty $origin [llength $pins]]
}
puts "estimate: $gated_pins pins behind clock gates"

# groups
set groups [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {[string match sg13g2_IOPad* $cell]} {
    set group pads
  } elseif {[string match RM_IHPSG13* $cell]} {
    set group sram
  } elseif {[regexp {^clock_(root|south|north)} $name]} {
    set group trunk
  } elseif {[regexp {_delay_} $name]} {
    set group delay_buffers
  } elseif {[regexp {^clock_(feed|reach|tap)} $name]} {
    set group feeders_taps
  } elseif {[string match sg13g2_slgcp* $cell]} {
    set group clock_gates
  } elseif {[regexp {^clkbuf|^clkload|_split_} $name]} {
    set group tree_buffers
  } elseif {[regexp {^sg13g2_(s?dfr|dll)} $cell]} {
    set group registers
  } else {
    set group logic
  }
  if {![dict exists $groups $group]} {
    dict set groups $group 0.0
  }
  dict set groups $group [expr {[dict get $groups $group] + $total}]
}
set sum 0.0
dict for {group value} $groups {
  puts [format "estimate group %-14s %8.3f mW" $group [expr {$value * 1e3}]]
  set sum [expr {$sum + $value}]
}
puts [format "estimate total %.3f mW" [expr {$sum * 1e3}]]
