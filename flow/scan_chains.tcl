set block [ord::get_db_block]
set chain_count 8
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_2]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# Returns the net on the core side of a pad, found from the port's net through the pad cell.
proc core_net {port pin} {
  foreach iterm [[port_net $port] getITerms] {
    set core_iterm [[$iterm getInst] findITerm $pin]
    if {$core_iterm ne "NULL"} {
      return $core_iterm
    }
  }
  error "scan: no pad pin $pin behind port $port"
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops by clock net
# Spare flops join no chain. They keep their tied inputs until a metal-only change takes one into use.
set flops {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  # a flop behind a clock gate shifts on the gate's own clock, which the gate passes in shift
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    set clock_net [[[$driver getInst] findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
  }
  set falling [expr {$driver ne "NULL" && [string match "sg13g2_inv*" [[[$driver getInst] getMaster] getName]]}]
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  lappend flops [list $inst [$clock_net getName] $falling $x $y]
}
set domains {}
foreach flop $flops {
  dict lappend domains [lindex $flop 1] $flop
}
set main_domain ""
dict for {name members} $domains {
  if {$main_domain eq "" || [llength $members] > [llength [dict get $domains $main_domain]]} {
    set main_domain $name
  }
}
puts "scan: [llength $flops] flops in [dict size $domains] clock domains"

# synchronizer pairs
# A first stage is followed on its chain by the flop that its output feeds, so that no chain ends on it and its
# output feeds only that flop.
set second_stage {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![string match "*stage1_q*" [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D"} {
      dict set second_stage $inst [$iterm getInst]
    }
  }
}
set paired [dict values $second_stage]

# segments of each chain
# Large side domains (the sample FIFO) are shared out over the chain heads by height, since the chains start at the
# sample pads. Small ones go whole to the chain whose band holds them, at its end. Falling-edge flops lead their
# chain, so that every flop adds one shift cycle.
set heads [lrepeat $chain_count {}]
set tails [lrepeat $chain_count {}]
set leaders [lrepeat $chain_count {}]
set main {}
foreach flop [lsort -real -index 4 [dict get $domains $main_domain]] {
  if {[lindex $flop 0] ni $paired} {
    lappend main $flop
  }
}
set band_floor {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  lappend band_floor [lindex $main [expr {$chain * [llength $main] / $chain_count}] 4]
}
proc band_of {y floors} {
  set band 0
  foreach floor $floors {
    if {$y >= $floor} {
      incr band
    }
  }
  return $band
}

dict for {name members} $domains {
  if {$name eq $main_domain} {
    continue
  }
  set members [lsort -real -index 4 $members]
  set rising {}
  foreach flop $members {
    if {[lindex $flop 0] in $paired} {
      continue
    }
    if {[lindex $flop 2]} {
      set chain [band_of [lindex $flop 4] $band_floor]
      lset leaders $chain [concat [lindex $leaders $chain] [list $flop]]
    } else {
      lappend rising $flop
    }
  }
  if {[llength $rising] >= 10 * $chain_count} {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set first [expr {$chain * [llength $rising] / $chain_count}]
      set last [expr {($chain + 1) * [llength $rising] / $chain_count - 1}]
      lset heads $chain [concat [lindex $heads $chain] [lrange $rising $first $last]]
    }
  } elseif {[llength $rising] > 0} {
    # A chain ends on one small domain at most, since two clock trees in a row at a chain's end put a lockup latch
    # between side clocks that the flow then times in functional mode. The later domain takes the nearest free chain.
    set band [band_of [lindex $rising [expr {[llength $rising] / 2}] 4] $band_floor]
    set chain $band
    for {set step 1} {[llength [lindex $tails $chain]] > 0 && $step < $chain_count} {incr step} {
      foreach candidate [list [expr {$band - $step}] [expr {$band + $step}]] {
        if {$candidate >= 0 && $candidate < $chain_count && [llength [lindex $tails $candidate]] == 0} {
          set chain $candidate
          break
        }
      }
    }
    lset tails $chain [concat [lindex $tails $chain] $rising]
  }
}

# main bands, balanced against the side segments
set total [expr {[llength $flops] - [llength $paired]}]
set start 0
set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set others [expr {[llength [lindex $heads $chain]] + [llength [lindex $tails $chain]] + [llength [lindex $leaders $chain]]}]
  set size [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count - $others}]
  if {$chain == $chain_count - 1} {
    set size [expr {[llength $main] - $start}]
  }
  lappend bands [lrange $main $start [expr {$start + $size - 1}]]
  incr start $size
}

# Orders flops west to east in columns of 50 um, up and down in turn.
proc serpentine {members} {
  set column_width 50000
  set keyed {}
  foreach flop $members {
    set column [expr {[lindex $flop 3] / $column_width}]
    set height [expr {$column % 2 ? -[lindex $flop 4] : [lindex $flop 4]}]
    lappend keyed [list $column $height $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

set by_inst {}
foreach flop $flops {
  dict set by_inst [lindex $flop 0] $flop
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order {}
  foreach segment [list [lindex $leaders $chain] [serpentine [lindex $heads $chain]] [serpentine [lindex $bands $chain]] \
    [serpentine [lindex $tails $chain]]] {
    foreach flop $segment {
      lappend order $flop
      set inst [lindex $flop 0]
      if {[dict exists $second_stage $inst]} {
        lappend order [dict get $by_inst [dict get $second_stage $inst]]
      }
    }
  }
  lappend chains $order
}

# scan enable and the shift select of the report pins
# The flops take scan_en straight from its pad. The report pins switch only with test_mode high as well.
set test_mode [[core_net test_mode p2c] getNet]
set scan_en [[core_net scan_en p2c] getNet]
set shift [odb::dbNet_create $block scan_shift]
set shift_gate [odb::dbInst_create $block $and_master scan_shift_gate]
[$shift_gate findITerm A] connect $test_mode
[$shift_gate findITerm B] connect $scan_en
[$shift_gate findITerm X] connect $shift
lassign [[core_net scan_en p2c] getAvgXY] found x y
place_near $shift_gate $x [expr {[[$block getCoreArea] yMax] - 20000}]
foreach flop $flops {
  [[lindex $flop 0] findITerm SCE] connect $scan_en
}

# stitch
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[core_net "smp_i\[$chain\]" p2c] getNet]
  set previous_flop {}
  set link 0
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]

    # A lockup latch, open while the launching clock is low, holds each shift across a change of clock tree.
    if {$previous_flop ne {} && [lindex $previous_flop 1] ne [lindex $flop 1] && ![lindex $previous_flop 2]} {
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set held [odb::dbNet_create $block ${name}_q]
      set release [odb::dbNet_create $block ${name}_reset]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[[lindex $previous_flop 0] findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $release
      [$tie findITerm L_HI] connect $release
      [$latch findITerm Q] connect $held
      place_near $latch [lindex $previous_flop 3] [lindex $previous_flop 4]
      place_near $tie [lindex $previous_flop 3] [lindex $previous_flop 4]
      set previous $held
      incr lockups
    }

    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_flop $flop
    incr link
  }

  # chain output, muxed into the report pin in shift
  set pad_pin [core_net "rpt_data\[$chain\]" c2p]
  set functional [$pad_pin getNet]
  set to_pad [odb::dbNet_create $block scan_out_$chain]
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
  $pad_pin disconnect
  $pad_pin connect $to_pad
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $shift
  [$mux findITerm X] connect $to_pad
  lassign [$pad_pin getAvgXY] found x y
  place_near $mux [expr {min($x, [[$block getCoreArea] xMax] - 10000)}] $y
  puts [format "scan: chain %d, %d flops, smp_i\[%d\] to rpt_data\[%d\]" $chain $link $chain $chain]
}
puts "scan: $lockups lockup latches"

# buffer the new nets and legalize
# The resizer leaves nets alone that case analysis holds constant, so the test pins are released for the repair.
global_connect
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_connect
