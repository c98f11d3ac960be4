set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]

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

estimate_parasitics -placement
set middle [tap_middles $taps]
set target [tcl::mathfunc::max {*}[dict values $middle]]
set step 0.12
for {set round 1} {$round <= 5} {incr round} {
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
  if {[dict size $padded] == 0} {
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
  set step [expr {max(0.03, $gained / $buffers)}]
  puts [format "clock balance round %d: target %.3f ns, %d taps padded, %.3f ns a buffer" $round $target \
    [dict size $padded] $step]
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
