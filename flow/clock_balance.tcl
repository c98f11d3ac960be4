set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]

# plain names for the gates' delay buffers, as flow/clock_trunk.tcl names the copies
set plain_map {\\ "" \[ _ \] _ . _}
if {[info exists ::env(CLOCK_FLAT_NAMES)] && $::env(CLOCK_FLAT_NAMES)} {
  lappend plain_map / _
}

# Lists the register clock pins below a net, through the tree's buffers and inverters.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N A_CLK A_BIST_CLK}} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc clock_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  return $arrivals
}

# The tree builder leaves a few buffers above the fanout limit where it splits macros from registers. Each such
# buffer is cloned, and its loads are shared out by position. A macro's A_CLK and A_BIST_CLK move as one load, since
# the Liberty times A_DOUT from A_CLK only and both pins must stay on one net.
set fanout_limit 8
set clones 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set units [dict create]
  set pins 0
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set key [expr {[[[$iterm getInst] getMaster] isBlock] ? [[$iterm getInst] getName] : $iterm}]
    if {![dict exists $units $key]} {
      dict set units $key [list $x]
    }
    dict lappend units $key $iterm
    incr pins
  }
  if {$pins <= $fanout_limit} {
    continue
  }
  set loads {}
  set paired 0
  dict for {key unit} $units {
    lappend loads $unit
    if {[llength $unit] > 2} {
      set paired 1
    }
  }
  set loads [lsort -real -index 0 $loads]
  set groups [expr {int(ceil($pins / double($fanout_limit - $paired)))}]
  lassign [$inst getLocation] x y
  set nets [list $output]
  for {set group 1} {$group < $groups} {incr group} {
    set name [$inst getName]_split_$group
    set clone [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $net
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend nets $net
    incr clones
  }
  set counted 0
  foreach unit $loads {
    set net [lindex $nets [expr {$counted * $groups / $pins}]]
    foreach iterm [lrange $unit 1 end] {
      if {$net ne $output} {
        $iterm disconnect
        $iterm connect $net
      }
      incr counted
    }
  }
}
puts "clock buffers cloned for fanout: $clones"

# The tree builder takes A_CLK and A_BIST_CLK as two sinks and can hang them on different leaves. One pin joins the
# other's net, A_BIST_CLK unless A_CLK's leaf is full.
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_net [[$inst findITerm A_CLK] getNet]
  set bist_pin [$inst findITerm A_BIST_CLK]
  if {$clock_net eq "NULL" || [$bist_pin getNet] eq $clock_net} {
    continue
  }
  set bist_net [$bist_pin getNet]
  set moving $bist_pin
  set target $clock_net
  if {[llength [lsearch -all [lmap iterm [$clock_net getITerms] {$iterm getIoType}] INPUT]] >= $fanout_limit} {
    set moving [$inst findITerm A_CLK]
    set target $bist_net
  }
  if {[llength [lsearch -all [lmap iterm [$target getITerms] {$iterm getIoType}] INPUT]] >= $fanout_limit} {
    error "[$inst getName]: both clock pins' nets are at the fanout limit"
  }
  $moving disconnect
  $moving connect $target
  incr joined
}
puts "macro BIST clock pins joined to A_CLK: $joined"

# A leaf that held only the moved pin is left with no load (clkbuf_1_0__f_clock_tap_channel_0_1_out in releases 1.1
# to 2.0). With CLOCK_PRUNE_UNLOADED such tree buffers are removed, and so is a parent that this leaves without a load.
if {[info exists ::env(CLOCK_PRUNE_UNLOADED)] && $::env(CLOCK_PRUNE_UNLOADED)} {
  set pruned 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [lsearch -all [lmap iterm [$output getITerms] {$iterm getIoType}] INPUT]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr pruned
      set found 1
    }
  }
  puts "clock tree buffers without a load removed: $pruned"
}

# taps and their registers
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    dict set taps [$inst getName] [clock_sinks [[$inst findITerm X] getNet]]
  }
}

# Evens out the taps' arrival (the middle of each tap's spread) by delay buffers ahead of the early taps. The latest
# tap at the start sets the target. The delay of one buffer depends on the tap's load, so it is measured after each
# round and the count rounded down, since a tap that overshoots cannot be taken back.
proc tap_middles {taps} {
  set middle {}
  dict for {tap pins} $taps {
    set arrivals [clock_arrivals $pins]
    dict set middle $tap [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2}]
  }
  return $middle
}

# clock gates and their registers
# A gate later than the target takes its clock from one trunk buffer further up, and an early one gets delay buffers
# ahead of its clock pin, as a tap does. Buffers stacked behind a gate came out up to 0.18 ns later after routing than
# estimated (run 17), which broke scan shift hold into their registers.
set gates {}
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    dict set gates [$inst getName] [clock_sinks [[$inst findITerm GCLK] getNet]]
  }
}

estimate_parasitics -placement
set middle [tap_middles $taps]
set target [tcl::mathfunc::max {*}[dict values $middle]]
set step 0.12
for {set round 1} {$round <= 5} {incr round} {
  set gate_changes 0
  if {[dict size $gates] > 0} {
    dict for {gate deficit} [tap_middles $gates] {
      set deficit [expr {$target - $deficit}]
      set inst [$block findInst $gate]
      set clock_pin [$inst findITerm CLK]
      if {$deficit < -0.03} {
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          puts "clock gate $gate is [format %.3f [expr {-$deficit}]] ns late with no buffer above it"
          continue
        }
        set above [$driver getInst]
        $clock_pin disconnect
        $clock_pin connect [[$above findITerm A] getNet]
        if {[string match [string map $plain_map $gate]_delay_* [$above getName]]} {
          set unused [[$above findITerm X] getNet]
          odb::dbInst_destroy $above
          odb::dbNet_destroy $unused
        }
        incr gate_changes
        continue
      }
      set count [expr {int(floor($deficit / $step + 0.2))}]
      if {$count < 1} {
        continue
      }
      set plain [string map $plain_map $gate]
      set input [$clock_pin getNet]
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name ${plain}_delay_${round}_$index
        set buffer [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input $output
      }
      $clock_pin disconnect
      $clock_pin connect $input
      incr gate_changes
    }
  }

  set padded {}
  dict for {tap pins} $taps {
    set deficit [expr {$target - [dict get $middle $tap]}]
    set count [expr {int(floor($deficit / $step + 0.2))}]
    if {$count < 1} {
      continue
    }
    set inst [$block findInst $tap]
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name ${tap}_delay_${round}_$index
      set buffer [odb::dbInst_create $block $delay_master $name]
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $output
    }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $input
    dict set padded $tap [list [dict get $middle $tap] $count]
  }
  if {[dict size $padded] == 0 && $gate_changes == 0} {
    break
  }

  estimate_parasitics -placement
  set middle [tap_middles $taps]
  set gained 0.0
  set buffers 0
  dict for {tap record} $padded {
    lassign $record before count
    set gained [expr {$gained + [dict get $middle $tap] - $before}]
    incr buffers $count
  }
  if {$buffers > 0} {
    set step [expr {max(0.03, $gained / $buffers)}]
  }
  puts [format "clock balance round %d: target %.3f ns, %d taps padded, %.3f ns a buffer" $round $target \
    [dict size $padded] $step]
  if {[dict size $gates] > 0} {
    puts "clock balance round $round: $gate_changes clock gates moved or padded"
  }
}

# figures
estimate_parasitics -placement
set all_arrivals {}
dict for {tap pins} $taps {
  set arrivals [clock_arrivals $pins]
  lappend all_arrivals {*}$arrivals
  puts [format "clock tap %-40s %5d sinks %.3f to %.3f ns" $tap [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
dict for {gate pins} $gates {
  set arrivals [clock_arrivals $pins]
  lappend all_arrivals {*}$arrivals
  set clock_net [[[$block findInst $gate] findITerm CLK] getNet]
  puts [format "clock gate %-50s %5d sinks %.3f to %.3f ns, clock from %s" $gate [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [$clock_net getName]]
}
puts [format "core clock: insertion %.3f ns, skew %.3f ns over %d sinks" [tcl::mathfunc::max {*}$all_arrivals] \
  [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}] [llength $all_arrivals]]

# Every macro clock pin must arrive no later than the registers that capture its read data.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set capture {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend capture "[[$load getInst] getName]/CLK"
      }
    }
  }
  set macro_arrival [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
  set earliest [tcl::mathfunc::min {*}[clock_arrivals $capture]]
  puts [format "macro clock %-28s %.3f ns, capture registers from %.3f ns (%d)" [$inst getName] $macro_arrival $earliest \
    [llength $capture]]
}

# report clock divider
# The divider register hung on a tap like any core register, and its output then passes a buffer, the test mux and a
# tree of its own, so the report registers were clocked over a ns after the core registers that launch into them. Its
# clock pin moves up to the trunk node, or the pad's own net, that brings the report registers nearest a point 0.25 ns
# ahead of the core registers' mean, and delay buffers ahead of it make up the rest when the node is early. The report registers take their
# data straight from core registers, with a core period of setup slack, so arriving early keeps their hold positive at
# every corner. What hold is left goes to the normal repair.
proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set divider ""
foreach iterm [[[[find_inst */u_rpt_div_buf/u_cell] findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set divider [$iterm getInst]
  }
}
if {$divider eq "" || [$divider findITerm CLK] eq "NULL"} {
  error "the report divider register was not found"
}
set report_sinks [clock_sinks [[[find_inst */u_rpt_clk_mux/u_cell] findITerm X] getNet]]
if {[llength $report_sinks] == 0} {
  error "no report clock sinks"
}
set report_lead 0.25
set report_target [expr {[mean $all_arrivals] - $report_lead}]
set report_before [mean [clock_arrivals $report_sinks]]
set divider_pin "[$divider getName]/CLK"
set wanted [expr {[get_property [get_pins $divider_pin] arrival_max_rise] - ($report_before - $report_target)}]

# candidate nodes with their arrival, the clk pad's output first
set candidates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set pad_output [[$iterm getInst] findITerm p2c]
  if {$pad_output ne "NULL"} {
    lappend candidates [list [$pad_output getNet] \
      [get_property [get_pins "[[$iterm getInst] getName]/p2c"] arrival_max_rise] [$iterm getInst]]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|south_\d+|north_\d+|feed_.*|reach_.*)$} [$inst getName]]} {
    lappend candidates [list [[$inst findITerm X] getNet] [get_property [get_pins "[$inst getName]/X"] arrival_max_rise] \
      $inst]
  }
}

# The latest node within 350 um that is early enough wins, counting about 0.5 ns a mm for the new branch, or else the
# earliest. A longer branch would spoil the clock slew at the divider.
lassign [$divider getLocation] divider_x divider_y
set best ""
set earliest ""
set nearest ""
foreach candidate $candidates {
  lassign $candidate net arrival inst
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $divider_x) + abs($y - $divider_y)) / double([$block getDbUnitsPerMicron])}]
  if {$nearest eq "" || $distance < [lindex $nearest 1]} {
    set nearest [list $net $distance]
  }
  if {$distance > 350} {
    continue
  }
  set reached [expr {$arrival + $distance * 0.0005}]
  if {$reached <= $wanted && ($best eq "" || $reached > [lindex $best 1])} {
    set best [list $net $reached]
  }
  if {$earliest eq "" || $reached < [lindex $earliest 1]} {
    set earliest [list $net $reached]
  }
}
if {$best eq ""} {
  set best [expr {$earliest eq "" ? $nearest : $earliest}]
}
set node_net [lindex $best 0]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $node_net

estimate_parasitics -placement
set step 0.12
set padding 0
set input $node_net
for {set round 1} {$round <= 4} {incr round} {
  set report_mean [mean [clock_arrivals $report_sinks]]
  set count [expr {int(floor(($report_target - $report_mean) / $step + 0.2))}]
  if {$count < 1} {
    break
  }
  for {set index 0} {$index < $count} {incr index} {
    set name report_divider_delay_${round}_$index
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $divider_x $divider_y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $divider_clock disconnect
  $divider_clock connect $input
  incr padding $count
  estimate_parasitics -placement
  set step [expr {max(0.03, ([mean [clock_arrivals $report_sinks]] - $report_mean) / $count)}]
}
puts [format "report clock: divider on %s with %d delay buffers, %d report registers at a mean of %.3f ns (%.3f before),\
  target %.3f ns" [$node_net getName] $padding [llength $report_sinks] [mean [clock_arrivals $report_sinks]] \
  $report_before $report_target]

# In scan shift the divider is a port register like every flop, and sign-off holds port registers within 1.2 ns of
# their mean there. Delay buffers ahead of it keep it within 0.9 ns of the core registers' mean.
set lead_limit 0.9
set lead_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  set divider_arrival [get_property [get_pins $divider_pin] arrival_max_rise]
  set count [expr {int(ceil(([mean $all_arrivals] - $lead_limit - $divider_arrival) / $step))}]
  if {$count < 1} {
    break
  }
  set input [$divider_clock getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name report_divider_delay_lead_${round}_$index
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $divider_x $divider_y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $divider_clock disconnect
  $divider_clock connect $input
  incr lead_buffers $count
  estimate_parasitics -placement
  set step [expr {max(0.03, ([get_property [get_pins $divider_pin] arrival_max_rise] - $divider_arrival) / $count)}]
}
puts [format "report clock: divider at %.3f ns after %d lead buffers, report registers at a mean of %.3f ns" \
  [get_property [get_pins $divider_pin] arrival_max_rise] $lead_buffers [mean [clock_arrivals $report_sinks]]]
