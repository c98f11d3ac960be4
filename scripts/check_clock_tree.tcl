set insertion_bar 3.5
set skew_bar 0.6
set port_spread_bar 0.3

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

# Runs one corner in its own session and returns its figures as a dict. The timer gives a pin's arrival as the worst over
# every corner that it holds, so each corner needs a session of its own.
proc run_corner {corner} {
  set ::env(CLOCK_CORNER) $corner
  set log [file join $::env(CLOCK_WORK) $corner.log]
  set status [catch {exec openroad -no_init -no_splash -threads 1 -exit [info script] > $log 2>@1} message]
  set figures [dict create]
  set unfound 0
  set stream [open $log]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^figure (\S+) (\S+)(?: (.*))?$} $line -> name value where]} {
      dict set figures $name [list $value $where]
    }
    if {[regexp {^\[WARNING STA-16[45]\d\]} $line]} {
      incr unfound
    }
  }
  close $stream
  dict set figures status $status
  dict set figures unfound $unfound
  return $figures
}

if {![info exists ::env(CLOCK_CORNER)]} {
  file mkdir $::env(CLOCK_WORK)
  set corners $::env(CLOCK_CORNERS)
  set known_unloaded {}
  if {[info exists ::env(CLOCK_UNLOADED_KNOWN)]} {
    set known_unloaded [regexp -all -inline {\S+} $::env(CLOCK_UNLOADED_KNOWN)]
  }
  set results [dict create]
  foreach corner $corners {
    dict set results $corner [run_corner $corner]
  }

  # table of figures
  set names {sinks gated insertion_max insertion_min skew macro_lead port_spread}
  puts [format "%-18s %6s %6s %10s %10s %8s %11s %12s" corner sinks gated "insert ns" "least ns" "skew ns" "macro ns" \
    "smp port ns"]
  set failures 0
  foreach corner $corners {
    set figures [dict get $results $corner]
    set row [list $corner]
    set complete 1
    foreach name $names {
      if {[dict exists $figures $name]} {
        lappend row [lindex [dict get $figures $name] 0]
      } else {
        lappend row -
        set complete 0
      }
    }
    puts [format "%-18s %6s %6s %10s %10s %8s %11s %12s" {*}$row]
    if {!$complete || [dict get $figures status] != 0} {
      puts "FAIL: $corner did not give every figure, see [file join $::env(CLOCK_WORK) $corner.log]"
      incr failures
      continue
    }
    lassign [dict get $figures insertion_max] value where
    if {$value > $insertion_bar} {
      puts "FAIL: $corner insertion delay $value ns at $where, over $insertion_bar ns"
      incr failures
    }
    lassign [dict get $figures skew] value where
    if {$value > $skew_bar} {
      puts "FAIL: $corner skew $value ns ($where), over $skew_bar ns"
      incr failures
    }
    lassign [dict get $figures macro_lead] value where
    if {$value > 0} {
      puts "FAIL: $corner macro clock $value ns after its capture register ($where)"
      incr failures
    }
    lassign [dict get $figures port_spread] value where
    if {$value > $port_spread_bar} {
      puts "note: $corner smp_clk port registers spread $value ns from their mean ($where), over $port_spread_bar ns"
    }

    # parasitics and unloaded cells
    if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
      if {[dict get $figures unfound] > 0} {
        puts "FAIL: $corner SPEF names not found in the layout: [dict get $figures unfound] (STA-1640 to STA-1657), see\
          [file join $::env(CLOCK_WORK) $corner.log]"
        incr failures
      }
      if {![dict exists $figures unannotated]} {
        puts "FAIL: $corner gave no count of nets without parasitics"
        incr failures
      } elseif {[lindex [dict get $figures unannotated] 0] > 0} {
        lassign [dict get $figures unannotated] value where
        puts "FAIL: $corner nets with a load and no parasitics: $value, among them $where"
        incr failures
      }
    }
    if {![dict exists $figures unloaded]} {
      puts "FAIL: $corner gave no list of unloaded clock cells"
      incr failures
      continue
    }
    set unloaded [regexp -all -inline {\S+} [lindex [dict get $figures unloaded] 1]]
    foreach name $unloaded {
      if {$name in $known_unloaded} {
        puts "note: $corner $name drives no load, a known exception (CLOCK_UNLOADED_KNOWN)"
      } else {
        puts "FAIL: $corner $name is on a clock network and drives no load"
        incr failures
      }
    }
    foreach name $known_unloaded {
      if {$name ni $unloaded} {
        puts "FAIL: $corner $name is listed in CLOCK_UNLOADED_KNOWN but is no unloaded clock cell"
        incr failures
      }
    }
    if {[dict exists $figures unloaded_other] && [lindex [dict get $figures unloaded_other] 0] > 0} {
      puts "note: $corner [lindex [dict get $figures unloaded_other] 0] cells off the clock networks drive no load"
    }
  }
  foreach corner $corners {
    set figures [dict get $results $corner]
    foreach {name label} {insertion_max "latest sink" insertion_min "earliest sink" macro_lead "macro pair" port_spread "smp_clk port"} {
      if {[dict exists $figures $name]} {
        puts "$corner $label: [lindex [dict get $figures $name] 1]"
      }
    }
    dict for {name figure} $figures {
      if {[string match divider_* $name]} {
        puts "$corner [string range $name 8 end] divider, left out: [lindex $figure 0] ns at [lindex $figure 1]"
      }
    }
  }
  puts "bars: insertion $insertion_bar ns, skew $skew_bar ns, macro clock no later than its capture registers, no\
    unloaded clock cell, parasitics on every net with a load when a SPEF is read;\
    smp_clk port spread $port_spread_bar ns is recorded only"
  if {$failures} {
    puts "CLOCK TREE FAILED ($failures)"
    exit 1
  }
  puts "CLOCK TREE PASSED"
  exit 0
}

# one corner
set corner $::env(CLOCK_CORNER)
need_file $::env(CLOCK_ODB)
need_file $::env(CLOCK_SDC)
set libraries $::env(CLOCK_LIBS_$corner)
if {[llength $libraries] == 0} {
  puts "FAIL: no Liberty for $corner"
  exit 1
}
foreach library $libraries {
  need_file $library
}

read_db $::env(CLOCK_ODB)
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  puts "applying case $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}
foreach library $libraries {
  read_liberty $library
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics
set spef ""
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  set spef [file join $::env(CLOCK_SPEF_DIR) $corner.spef]
  need_file $spef
  source [file join [file dirname [info script]] read_parasitics.tcl]
  puts "parasitics: [read_parasitics $spef] names escaped for reading $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# the database escapes brackets in names, the timer does not
proc plain {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# clock dividers
# A register whose output is the source of a generated clock belongs to that clock's tree, and the flow clocks it early
# on purpose, so it is reported apart and left out of the core clock's insertion and skew.
set dividers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $clock is_generated] && [llength [get_pins -quiet [get_full_name $source]]] == 1} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $source]]
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
          lappend dividers [plain [[$iterm getInst] getName]]/CLK [get_name $clock]
        }
      }
    }
  }
}

# core clock sinks
# A macro's A_BIST_CLK is on the A_CLK net, so only A_CLK stands for it.
set sinks [dict create]
# The timer also lists registers of other clocks under core_clk, so each pin's own clocks are asked.
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match */A_BIST_CLK $name] || [dict exists $dividers $name]
      || "core_clk" ni [get_full_name [get_property $pin clocks]]} {
    continue
  }
  dict set sinks $name [arrival $pin]
}
# The timer's graph exists once the registers have been asked for, and not before.
dict for {divider clock} $dividers {
  puts [format "figure divider_%s %.3f %s" $clock [arrival [get_pins $divider]] $divider]
}

# registers behind clock gates
# Each gate's registers are found through the buffers below its output, and every one must be among the sinks above
# with its own arrival, so that insertion and skew count them.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[gated_registers $output]
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
      lappend found "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    } else {
      puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] hangs on a gated clock and is no register clock pin"
      exit 1
    }
  }
  return $found
}
set gate_count 0
set gated_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    puts "FAIL: clock gate [$inst getName] drives no register"
    exit 1
  }
  foreach pin $registers {
    if {![dict exists $sinks $pin]} {
      puts "FAIL: $pin behind clock gate [$inst getName] has no core_clk arrival"
      exit 1
    }
  }
  incr gated_count [llength $registers]
}
puts "figure gated $gated_count behind $gate_count clock gates"
set macro_clocks {}
set macro_inst [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [plain [$inst getName]]/A_CLK
    lappend macro_clocks $name
    dict set macro_inst $name [$inst getName]
    if {![dict exists $sinks $name]} {
      puts "FAIL: $name is not clocked by core_clk"
      exit 1
    }
  }
}
if {[dict size $sinks] == 0 || [llength $macro_clocks] == 0} {
  puts "FAIL: no core_clk sinks or no macros"
  exit 1
}

set latest ""
set earliest ""
dict for {name value} $sinks {
  if {![string is double -strict $value]} {
    puts "FAIL: $name has no clock arrival"
    exit 1
  }
  if {$latest eq "" || $value > [dict get $sinks $latest]} {
    set latest $name
  }
  if {$earliest eq "" || $value < [dict get $sinks $earliest]} {
    set earliest $name
  }
}
set late [dict get $sinks $latest]
set early [dict get $sinks $earliest]
puts "figure sinks [dict size $sinks]"
puts [format "figure insertion_max %.3f %s" $late $latest]
puts [format "figure insertion_min %.3f %s" $early $earliest]
puts [format "figure skew %.3f %s" [expr {$late - $early}] "$latest against $earliest"]

# register clock pin of each sequential instance
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set clock_pin_of [file dirname $name] $name
}

# Registers whose data pin a pin reaches directly or through buffers and inverters. Scan inputs (SCD, SCE) are left out.
proc capture_registers {iterm depth} {
  global clock_pin_of
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [string match SC* [[$load getMTerm] getName]]} {
      continue
    }
    set inst [$load getInst]
    set name [plain [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $clock_pin_of $name]} {
      lappend found [dict get $clock_pin_of $name]
    } elseif {$depth > 0} {
      set inputs 0
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          lappend outputs $pin
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1} {
        lappend found {*}[capture_registers [lindex $outputs 0] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# macro clock against its capture registers
set worst_lead ""
set worst_where ""
set pairs 0
foreach macro_clock $macro_clocks {
  set inst [[ord::get_db_block] findInst [dict get $macro_inst $macro_clock]]
  set macro_arrival [dict get $sinks $macro_clock]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach capture [capture_registers $iterm 3] {
      if {![dict exists $sinks $capture]} {
        continue
      }
      incr pairs
      set lead [expr {$macro_arrival - [dict get $sinks $capture]}]
      if {$worst_lead eq "" || $lead > $worst_lead} {
        set worst_lead $lead
        set worst_where "$macro_clock against $capture"
      }
    }
  }
}
if {$pairs == 0} {
  puts "FAIL: no capture register found behind any macro output"
  exit 1
}
puts [format "figure macro_lead %.3f %s" $worst_lead $worst_where]

# smp_clk port registers
set port_arrivals [dict create]
foreach port [get_ports {smp_i[*] smp_q[*] smp_valid}] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isPad]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        foreach capture [capture_registers $output 16] {
          dict set port_arrivals $capture [arrival [get_pins $capture]]
        }
      }
    }
  }
}
if {[dict size $port_arrivals] == 0} {
  puts "FAIL: no register behind the sample pads"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]
set spread 0.0
set spread_where ""
dict for {name value} $port_arrivals {
  if {abs($value - $mean) >= $spread} {
    set spread [expr {abs($value - $mean)}]
    set spread_where $name
  }
}
puts [format "figure port_spread %.3f %s, %d registers, mean %.3f" $spread $spread_where [dict size $port_arrivals] $mean]

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# nets without parasitics
# With a SPEF read, every net that has a load must have parasitics. Special nets (the supplies and the pads' bond side)
# are not extracted, and a net without a load is left to the unloaded cell test below.
if {$spef ne ""} {
  set listing [file join $::env(CLOCK_WORK) $corner.unannotated]
  report_parasitic_annotation -report_unannotated > $listing
  set stream [open $listing]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  # The second section lists under each driver, indented once more, the loads that have none.
  set counted 0
  set section ""
  set drivers {}
  set partial {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
      incr counted $count
      append section [expr {$partially eq "" ? "u" : "p"}]
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section in {u up}} {
      lappend drivers $name
      if {$section eq "up"} {
        lappend partial $name
      }
    } elseif {![regexp {^  \S+$} $line] || $section ne "up" || [llength $partial] == 0} {
      puts "FAIL: unparsed line in $listing: $line"
      exit 1
    }
  }
  if {$section ne "up" || $counted != [llength $drivers]} {
    puts "FAIL: $listing names [llength $drivers] drivers in sections '$section', its counts add up to $counted"
    exit 1
  }

  set special 0
  set unloaded_nets 0
  set missing {}
  foreach name $drivers {
    if {[llength [get_pins -quiet $name]] == 1} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [[sta::sta_to_db_port [get_ports $name]] getNet]
    } else {
      puts "FAIL: $name in $listing is no pin or port of the layout"
      exit 1
    }
    if {$net ne "NULL" && [$net isSpecial]} {
      incr special
    } elseif {($net eq "NULL" || [load_count $net] == 0) && $name ni $partial} {
      incr unloaded_nets
    } else {
      lappend missing [expr {$net eq "NULL" ? $name : [$net getName]}]
    }
  }
  puts "parasitics: none on $special special nets, nor on $unloaded_nets without a load"
  puts "figure unannotated [llength $missing] [join [lrange [lsort -unique $missing] 0 4]]"
}

# cells without a load
# Every cell output on a clock network must drive a load. The tree builder's dummy loads (clkload*) are left out, since
# they are there to load their driver. The names go to the parent, which passes only those that CLOCK_UNLOADED_KNOWN
# lists.
set unloaded {}
set unloaded_other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![$master isCore] || [string match clkload* [$inst getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || ([$output getNet] ne "NULL" && [load_count [$output getNet]] > 0)} {
      continue
    }
    set clocked 0
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [plain [$inst getName]]/[[$input getMTerm] getName]]
      if {[[$input getNet] getSigType] eq "CLOCK" || ([llength $pin] == 1 && [sta::is_clock $pin])} {
        set clocked 1
      }
    }
    if {$clocked} {
      lappend unloaded [$inst getName]
    } else {
      incr unloaded_other
    }
  }
}
puts "figure unloaded [llength $unloaded] [join [lsort -unique $unloaded]]"
puts "figure unloaded_other $unloaded_other"
