set load_bar_ff 64.0

foreach path [list $::env(MACRO_ODB) $::env(MACRO_SDC) {*}$::env(MACRO_LIBS)] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

read_db $::env(MACRO_ODB)
if {[info exists ::env(MACRO_CASE)] && $::env(MACRO_CASE) ne ""} {
  puts "applying case $::env(MACRO_CASE)"
  source $::env(MACRO_CASE)
}
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}
read_sdc $::env(MACRO_SDC)
if {[info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) ne ""} {
  if {![file isfile $::env(MACRO_SPEF)]} {
    puts "FAIL: $::env(MACRO_SPEF) is missing"
    exit 1
  }
  source [file join [file dirname [info script]] read_parasitics.tcl]
  puts "parasitics: [read_parasitics $::env(MACRO_SPEF)] names escaped for reading $::env(MACRO_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# the database escapes brackets in names, the timer does not
proc plain {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  fail "[llength $macros] macros, not 7"
}

puts [format "%-28s %-10s %-8s %5s %12s %12s %7s" macro clocks A_DLY outputs "farthest um" "largest fF" diodes]
set worst_distance 0.0
set worst_distance_where ""
set worst_load 0.0
set worst_load_where ""
set outputs_seen 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [plain [$macro getName]]

  # one clock net
  set clock_net [[$macro findITerm A_CLK] getNet]
  set bist_net [[$macro findITerm A_BIST_CLK] getNet]
  if {$clock_net eq "NULL" || $clock_net ne $bist_net} {
    set clocks split
    fail "$name A_CLK and A_BIST_CLK are not on one net"
  } else {
    set clocks shared
  }

  # delay select tied high
  set delay_net [[$macro findITerm A_DLY] getNet]
  set tied ""
  if {$delay_net ne "NULL"} {
    if {[$delay_net getSigType] eq "POWER"} {
      set tied high
    }
    foreach driver [$delay_net getITerms] {
      if {[$driver isOutputSignal] && [string match -nocase *tiehi* [[[$driver getInst] getMaster] getName]]} {
        set tied high
      }
    }
  }
  if {$tied ne "high"} {
    set tied no
    fail "$name A_DLY is not tied high"
  }

  # read data to its capture registers
  set farthest 0.0
  set largest 0.0
  set outputs 0
  set logic {}
  set diodes 0
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set pin_label "$name/$pin_name"
    set loads 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      # the flow's antenna diodes beside the macro's pins and loads carry no logic
      if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
        continue
      }
      incr loads
      set load_inst [plain [[$load getInst] getName]]
      set load_pin [[$load getMTerm] getName]
      if {![dict exists $registers $load_inst] || ![$load isInputSignal] || [$load isClocked]} {
        lappend logic "$pin_name to $load_inst/$load_pin"
        continue
      }
      lassign [centre $iterm] x0 y0
      lassign [centre $load] x1 y1
      set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      if {$distance > $farthest} {
        set farthest $distance
      }
      if {$distance > $worst_distance} {
        set worst_distance $distance
        set worst_distance_where "$pin_label to $load_inst/$load_pin"
      }
    }
    if {$loads == 0} {
      continue
    }
    incr outputs
    set sta_net [get_nets -of_objects [get_pins $pin_label]]
    set load_ff [expr {1e15 * [$sta_net capacitance [sta::cmd_scene] max]}]
    if {$load_ff > $largest} {
      set largest $load_ff
    }
    if {$load_ff > $worst_load} {
      set worst_load $load_ff
      set worst_load_where $pin_label
    }
    if {$load_ff > $load_bar_ff} {
      fail [format "%s load %.1f fF, over %.0f fF" $pin_label $load_ff $load_bar_ff]
    }
  }
  if {$outputs == 0} {
    fail "$name has no A_DOUT pin with a load"
  }
  if {[llength $logic]} {
    fail "$name has [llength $logic] loads on A_DOUT that are not register data pins, such as [join [lrange $logic 0 2] {, }]"
  }
  incr outputs_seen $outputs
  puts [format "%-28s %-10s %-8s %5d %12.1f %12.1f %7d" $name $clocks $tied $outputs $farthest $largest $diodes]
}

if {$outputs_seen == 0} {
  fail "no macro output was measured"
}
puts [format "farthest capture register: %.1f um, %s" $worst_distance $worst_distance_where]
puts [format "largest A_DOUT load: %.1f fF at %s (bar %.0f fF)" $worst_load $worst_load_where $load_bar_ff]
if {$failures} {
  puts "MACRO PINS FAILED ($failures)"
  exit 1
}
puts "MACRO PINS PASSED"
