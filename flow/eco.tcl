source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step_start [clock seconds]
proc step_time {name} {
  set now [clock seconds]
  puts [format "eco step %-10s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# routed database and constraints with the built tree
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# scan enable stays free as after the clock tree, so that shift paths keep their hold
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
# the exceptions of cts_post.tcl, which has both corners loaded too
set_false_path -hold -to [get_ports {rpt_data[*] rpt_valid}]
set_false_path -setup -from [get_clocks core_clk] -to [get_clocks rpt_div_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rpt_div_clk]
# In scan shift scan_en arrives with the clock edge, and its hold into the scan enables of the core registers binds.
# The functional constraints hold it constant, so ECO_SCAN_EN_HOLD gives it the scan shift mode's minimum arrival on
# core_clk, whose tree those registers share in both modes, and the hold repair below then sees those paths.
if {[info exists ::env(ECO_SCAN_EN_HOLD)] && $::env(ECO_SCAN_EN_HOLD)} {
  set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
}
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_nets -of_objects [get_pins -hierarchical */u_macro/A_DOUT*]]
# The delay chains of the scan shift hold step and the report pins look like spare buffers to the func repair, which
# removed one and broke scan shift hold on its pin.
set_dont_touch [get_cells -quiet {scan_hold_* scan_clock_* report_pad_delay_* report_divider_delay_*}]
# A net whose only loads are those delay cells (a pad's net into its scan hold chain, and the links of the chain) leaves
# the hold repair no load to move behind a buffer, and the repair stopped with RSZ-3009 ('insert_buffer failed on
# drvr_pin u_pad_scan_en/p2c', then on the chain's first cell) when it chose such a net in release 3.0's second build.
# ECO_CHAIN_NET_KEEP keeps those nets, so that the repair buffers below the chain.
if {[info exists ::env(ECO_CHAIN_NET_KEEP)] && $::env(ECO_CHAIN_NET_KEEP)} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set chained 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[regexp {^(scan_hold_|scan_clock_|report_pad_delay_|report_divider_delay_)} [[$iterm getInst] getName]]} {
          incr chained
        }
      }
    }
    if {$loads > 0 && $chained == $loads} {
      set_dont_touch [get_nets [$net getName]]
      incr kept
    }
  }
  puts "eco: $kept nets that feed only delay chains kept"
}

# wire estimate for the nets that the repair changes, with the Metal5 figure of route_pre.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.8E-04
step_time load

# reports
proc worst_path {delay scene pins} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -to $pins -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# driver pins over their max capacitance, with the largest ratio of load to limit
# Pads are left out, since sign-off judges their board load against their own tables.
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 5
  set text [sta::redirect_string_end]
  set ratios [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name limit load]} {
      continue
    }
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
      continue
    }
    set ratio [expr {$load / $limit}]
    if {![dict exists $ratios $name] || $ratio > [dict get $ratios $name]} {
      dict set ratios $name $ratio
    }
  }
  return $ratios
}

# Setup is read and repaired with scan enable low, as every sign-off mode that times setup at the core clock holds it.
# Left free, the scan data inputs of the report registers showed setup misses on the divided clock that no mode has.
proc functional {on} {
  if {$on} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}

proc report_eco {stage} {
  set endpoints [all_registers -data_pins]
  foreach scene {slow fast} {
    foreach {delay check} {max setup min hold} {
      functional [expr {$check eq "setup"}]
      set path [worst_path $delay $scene $endpoints]
      puts [format "eco %-9s %-4s %-5s %7.3f ns at %s" $stage $scene $check [expr {[$path slack] * 1e9}] \
        [get_full_name [$path pin]]]
    }
  }
  functional 0
  set violators [capacitance_violators]
  puts [format "eco %-9s max capacitance %d pins over: %s" $stage [dict size $violators] [dict keys $violators]]
}

# parasitics
# The kit's rules are nominal. Sign-off takes the slow corner's capacitance as 1.12 times the extracted one and the fast
# corner's as 0.88 times, and so does each corner's copy of the SPEF here, by its capacitance unit. Resistance stays
# nominal. adjust_rc would do the same, but its factors carry over into the next extraction.
# OpenRCX rewrites every wire in its own order, which the router then misreads (DRT-1010, or violations all over the
# block), so the wires are copied before the extraction and put back after it.
define_process_corner -ext_model_index 0 X
proc read_extracted {stem} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      lappend copies $net $copy
    }
  }

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  $block destroyParasitics [$block getNets]

  set stream [open $::env(RESULTS_DIR)/$stem.spef]
  set nominal [read $stream]
  close $stream
  file delete $::env(RESULTS_DIR)/$stem.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set stream [open $::env(RESULTS_DIR)/${stem}_$corner.spef w]
    puts -nonewline $stream [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $factor PF"]
    close $stream
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# Nets that the repair changes are routed globally and estimated from that, while the others keep their extraction.
global_route -start_incremental
estimate_parasitics -global_routing
read_extracted 5_4_eco_before
step_time extract
report_eco before

# margins
# Before the repair this session reads the worst slow setup and fast hold paths within a ps of sign-off, since both
# extract the same wires with the same rules. Only the nets that the repair changes are estimated from their global
# routes until they are routed and extracted. On the first layout that estimate was up to 0.12 ns optimistic, on a
# path whose long net had been buffered, and the setup margin covers that. The hold margin is small, so that hold
# repair adds few cells.
set setup_margin 0.12
set hold_margin 0.03

# slow setup at the endpoints under the margin, followed through repair and route
proc endpoint_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [expr {[[worst_path max slow $pin] slack] * 1e9}]
  }
  return $slacks
}
set watched {}
functional 1
foreach path [find_timing_paths -path_delay max -scenes slow -to [all_registers -data_pins] -slack_max $setup_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend watched [$path pin]
}
functional 0
puts [format "eco before    %d endpoints under the setup margin" [llength $watched]]

proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}
set before [instance_state]

# max capacitance and slew
# The parasitics are sign-off's, so the margins only allow for nets that get longer when they are routed again.
# Sign-off judges slew on nets that a mode holds constant too, so test_mode, whose fanout buffer drove 1.3 mm of wire
# at 3.17 ns of slew in run 9, is set free for this repair.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports test_mode]

# A routed net that is longer than the resizer's own estimate stays over the limit, so its driver is swapped for the
# smallest drive of the same cell whose limit covers the load with the same margin. The kit's limits grow with the
# drive.
# An SRAM read data net over its limit has one antenna diode for each of its loads, which route_pre.tcl puts beside
# the load. Where the channel was full the legalizer moved a diode far along the row, 200 um in release 3.0's first
# layout, and its wire took the net over the SRAM's limit. ECO_DIODE_PULL replaces each diode further than 20 um from
# the pin with a new one beside a load, which the legalizer then places among the freed neighbours.
proc pull_diodes {pin} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set loads {}
  set diodes {}
  foreach load [$net getITerms] {
    if {[[$load getInst] getMaster] eq $diode_master} {
      lappend diodes [$load getInst]
    } elseif {[$load isInputSignal]} {
      lappend loads [$load getInst]
    }
  }
  set index 0
  foreach diode $diodes {
    lassign [$diode getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= [ord::microns_to_dbu 20] || [llength $loads] == 0} {
      continue
    }
    set beside [lindex $loads [expr {$index % [llength $loads]}]]
    incr index
    set name eco_[$diode getName]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbInst_destroy $diode
    set replacement [odb::dbInst_create $block $diode_master $name]
    [$replacement findITerm A] connect $net
    $net setDoNotTouch $held
    lassign [$beside getLocation] x y
    $replacement setLocation $x $y
    $replacement setPlacementStatus PLACED
    puts "eco: $name beside [$beside getName] on [$net getName]"
  }
}

proc size_capacitance_violators {} {
  set cap_margin 1.1
  dict for {pin ratio} [capacitance_violators] {
    set inst [get_cells -of_objects [get_pins $pin]]
    set cell [get_property $inst ref_name]
    if {![regexp {^(.+)_(\d+)$} $cell -> family drive]} {
      if {[info exists ::env(ECO_DIODE_PULL)] && $::env(ECO_DIODE_PULL)} {
        pull_diodes $pin
      }
      puts "eco: $pin ($cell) has no stronger drive"
      continue
    }
    set choice {}
    foreach candidate [get_lib_cells -quiet */${family}_*] {
      if {[regexp "^${family}_(\\d+)\$" [get_name $candidate] -> size] && ![get_property $candidate dont_use]
          && $size >= $drive * $ratio * $cap_margin && ($choice eq "" || $size < [lindex $choice 1])} {
        set choice [list [get_name $candidate] $size]
      }
    }
    if {$choice eq ""} {
      puts "eco: $pin ($cell) has no drive for [format %.2f $ratio] times its limit"
      continue
    }
    replace_cell $inst [lindex $choice 0]
    puts [format "eco: %s at %.2f times its limit, %s to %s" $pin $ratio $cell [lindex $choice 0]]
  }
}
size_capacitance_violators

# clock nets over the fanout limit
# In release 3.0 the east column's zone east_2 holds eight clock gate copies, whose delay chains hang with the tap on
# one reach buffer of the trunk, nine loads against the kit's limit of eight. ECO_CLOCK_FANOUT gives such a driver a
# twin on the same input, beside it, which takes the loads furthest from the driver beyond the first seven.
if {[info exists ::env(ECO_CLOCK_FANOUT)] && $::env(ECO_CLOCK_FANOUT)} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![regexp {^(clock_|clkbuf_)} [$inst getName]] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    set twin_net [odb::dbNet_create $block [$inst getName]_twin_out]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    $twin setLocation $driver_x $driver_y
    $twin setPlacementStatus PLACED
    foreach entry [lrange [lsort -integer -index 1 $loads] 7 end] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts "eco: [$inst getName] drove [llength $loads] loads, [expr {[llength $loads] - 7}] moved to [$twin getName]"
  }
}

# setup and hold
# Sizing goes first, so that the buffering after it works on what sizing cannot mend and strings no new repeaters on
# the paths that the flow's repair had buffered. Removing the flow's rebuffer strings with remove_buffers took the
# session past 47 GB and was dropped.
functional 1
repair_timing -setup -setup_margin $setup_margin -skip_buffering -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
functional 0
repair_timing -hold -hold_margin $hold_margin -verbose
step_time repair
report_eco repaired
functional 1
set repaired [endpoint_slacks $watched]
functional 0

# report divider lead
# In scan shift the divider register is a port register like every flop, and sign-off holds port registers within
# 1.2 ns of their mean there. The divider, clocked early from the trunk for the report registers, is kept within
# 0.9 ns of the core registers' mean at the slow corner by delay buffers ahead of its clock pin. The buffers go in after
# the repairs, since the resizer stopped with EST-0104 on nets made outside it. Moving the divider later keeps it ahead
# of the registers that launch into it, so its own hold only grows.
proc divider_lead {} {
  set block [ord::get_db_block]
  set divider ""
  foreach inst [$block getInsts] {
    if {[string match */u_rpt_div_buf/u_cell [$inst getName]]} {
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set divider [$iterm getInst]
        }
      }
    }
  }
  if {$divider eq ""} {
    error "eco: the report divider register was not found"
  }
  set divider_pin "[$divider getName]/CLK"
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {$name ne [get_full_name [get_pins $divider_pin]] && ![string match */A_BIST_CLK $name]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [list $divider $divider_pin [expr {$mean - [get_property [get_pins $divider_pin] arrival_max_rise]}]]
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set lead_limit 0.9
set lead_buffers 0
lassign [divider_lead] divider divider_pin lead
puts [format "eco before    report divider %.3f ns ahead of the core registers' mean" $lead]
set step 0.1
for {set round 1} {$round <= 3 && $lead > $lead_limit} {incr round} {
  set count [expr {int(ceil(($lead - $lead_limit) / $step))}]
  set clock_pin [$divider findITerm CLK]
  set input [$clock_pin getNet]
  lassign [$divider getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name report_divider_delay_eco_${round}_$index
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
  set before_lead $lead
  lassign [divider_lead] divider divider_pin lead
  set step [expr {max(0.03, ($before_lead - $lead) / $count)}]
  incr lead_buffers $count
}
puts [format "eco           report divider %.3f ns ahead after %d delay buffers" $lead $lead_buffers]

# synchronizer inputs in scan shift
# In scan shift every domain shifts on clk, and the sign-off mode checks hold into the first stage of each two-flop
# synchronizer, which the func constraints leave out, so no repair here sees it. Run 9 missed it by 0.10 ns at the
# fast corner on the overrun toggle. Each first stage fed straight from a register gets one delay cell, which the
# crossing's bound of one core period takes easily.
set sync_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set sync_cells 0
foreach inst [$block getInsts] {
  if {![string match */stage1_q* [$inst getName]] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set sink [$inst findITerm D]
  set input [$sink getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![[$driver getMaster] isSequential]} {
    continue
  }
  set name sync_hold_$sync_cells
  set delay [odb::dbInst_create $block $sync_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$delay findITerm A] connect $input
  $sink disconnect
  $sink connect $output
  [$delay findITerm X] connect $output
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  incr sync_cells
}
puts "eco: $sync_cells delay cells at synchronizer inputs"

# reset synchronizer removal in scan shift
# In scan shift rst_n is a tester input on scan_clk, and the reset synchronizers' flip-flops take it on RESET_B directly.
# Sign-off checks removal there, while the func constraints bound rst_n by a maximum delay with no hold check, so no
# repair here sees it. In release 1.1's layout of run 29 the core reset synchronizer, clocked 1.31 ns after the pin at
# the fast corner, missed removal by 0.066 ns behind rst_n's scan hold chain. ECO_RESET_REMOVAL gives the RESET_B pins of
# each reset synchronizer one delay cell of their own, which the maximum delay of 10 ns on rst_n takes easily.
if {[info exists ::env(ECO_RESET_REMOVAL)] && $::env(ECO_RESET_REMOVAL)} {
  set reset_cells 0
  foreach sync {u_core/u_clk_rst/u_core_rst u_core/u_clk_rst/u_smp_rst} {
    set sinks {}
    foreach stage {stage1_q stage2_q} {
      set flop [$block findInst "$sync/${stage}\$_DFF_PN0_"]
      if {$flop eq "NULL"} {
        error "eco: reset synchronizer flip-flop $sync/${stage} not found"
      }
      lappend sinks [$flop findITerm RESET_B]
    }
    set input [[lindex $sinks 0] getNet]
    if {[[lindex $sinks 1] getNet] ne $input} {
      error "eco: the stages of $sync take their reset from different nets"
    }
    set name reset_hold_$reset_cells
    set delay [odb::dbInst_create $block $sync_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$delay findITerm A] connect $input
    foreach sink $sinks {
      $sink disconnect
      $sink connect $output
    }
    [$delay findITerm X] connect $output
    set flop [[lindex $sinks 1] getInst]
    lassign [$flop getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    # global_connect passes over cells held dont_touch, so the supplies are tied here
    foreach supply {VDD VSS} {
      [$delay findITerm $supply] connect [$block findNet $supply]
    }
    $delay setDoNotTouch 1
    puts "eco: $name drives the resets of $sync from [$input getName]"
    incr reset_cells
  }
}

# legalize new and resized cells
# Cells further than 10 um from them are held in place. With all other cells held, a resized register moved 68 um to
# the nearest gap, while neighbours that step aside cost only their own short routes.
proc legalize_changes {before} {
  set reach [ord::microns_to_dbu 10]
  set changed {}
  set unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before [$inst getName]]
        && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      lappend unchanged $inst
    } else {
      set box [$inst getBBox]
      lappend changed [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set held {}
  foreach inst $unchanged {
    set box [$inst getBBox]
    set near 0
    foreach area $changed {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "eco: [llength $changed] new or resized cells, [expr {[llength $unchanged] - [llength $held]}] neighbours free to move"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}
legalize_changes $before
step_time legalize

# nets whose pins were added, moved, swapped or removed are routed again
# The resizer already drops the wires of the nets that it edits, but not of those whose cells the legalizer moves.
proc reroute_touched {before} {
  set block [ord::get_db_block]
  set after [instance_state]
  set touched {}
  dict for {name state} $after {
    lassign $state master location orient pins
    if {![dict exists $before $name]} {
      lappend touched {*}[dict values $pins]
      continue
    }
    lassign [dict get $before $name] old_master old_location old_orient old_pins
    if {$master ne $old_master || $location ne $old_location || $orient ne $old_orient} {
      lappend touched {*}[dict values $pins] {*}[dict values $old_pins]
      continue
    }
    dict for {pin net} $pins {
      if {![dict exists $old_pins $pin]} {
        lappend touched $net
      } elseif {[dict get $old_pins $pin] ne $net} {
        lappend touched $net [dict get $old_pins $pin]
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend touched {*}[dict values [lindex $state 3]]
    }
  }
  set touched [lsort -unique $touched]

  set unrouted 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: [llength $touched] nets changed, $unrouted wires removed"
  global_route -end_incremental
}
reroute_touched $before
step_time groute

# detailed route
# The router can stop on a pin with no access point (DRT-1231) on a net that was not changed, when a new cell blocks
# the access of its old wire. Each net that it names loses its wire too, and the route is run again.
proc route_eco {} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      set inst [$block findInst [file dirname $pin]]
      if {$inst ne "NULL" && [$inst findITerm [file tail $pin]] ne "NULL"} {
        lappend nets [[[$inst findITerm [file tail $pin]] getNet] getName]
      }
    }
    if {$attempt == 3 || $nets eq ""} {
      error $message
    }
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: router stopped on $name, which has no wire to remove"
      }
      puts "eco: removing the wire of $name"
      odb::dbWire_destroy [$net getWire]
    }
  }
}
route_eco

# new nets can break the antenna rules
# In this session repair_antennas stopped with GRT-0245 (too many arguments) although it was given none, so the
# repair that it wraps is called directly, with the diode found by the router and one iteration.
proc repair_eco_antennas {} {
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    grt::repair_antennas NULL 1 0 0 0
    route_eco
  }
  puts "eco antenna violations: [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]"
  puts "eco router violations: [drt::detailed_route_num_drvs]"
}
repair_eco_antennas
step_time droute

# filler
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
step_time fill

read_extracted 5_4_eco_after
step_time extract
report_eco after
functional 1
set extracted [endpoint_slacks $watched]
functional 0
foreach pin $watched estimate $repaired extracted $extracted {
  puts [format "eco watched  %7.3f ns estimated, %7.3f ns extracted at %s" $estimate $extracted [get_full_name $pin]]
}

# rounds on the extracted route
# The repair above works from estimates on the nets that it makes or moves. In run 13 a fanout buffer of
# repair_design (a buf_1 on the BIST hold net into the estimator) came back from the router with 0.23 pF, and the
# estimated +0.158 ns at u_core/u_est/sides_q[25] became -0.278 ns. In run 12 a neighbour that the legalizer moved
# aside came back over its capacitance limit (u_core/u_shist/_1104_, 304.6 fF against 300). While either shows on the
# extraction, drivers over their limit get the next drive up, setup is repaired by sizing alone, which moves few
# cells, hold is repaired, and the changed nets are routed and extracted again.
set round_margin 0.1
proc functional_setup_slack {} {
  functional 1
  set slack [expr {[[worst_path max slow [all_registers -data_pins]] slack] * 1e9}]
  functional 0
  return $slack
}
# With ECO_SLEW_ROUNDS, pins over their slew limit also start a round, which sizes their drivers and keeps the setup
# repair from removing buffers. In run 17 an SRAM's A_MEN reached 0.72 ns against its 0.595 ns limit after the
# repair. A repair_design in the round stopped with RSZ-0074 on a net whose global route no longer matched its pins
# (run 20), so the round sizes cells only, as it does for capacitance.
set slew_rounds [expr {[info exists ::env(ECO_SLEW_ROUNDS)] && $::env(ECO_SLEW_ROUNDS)}]
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 5
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]
        && ![string match sg13g2_IOPad* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# A pin over its slew limit has its driver sized up one drive, and the driver of each of that cell's inputs whose slew
# is over 0.5 ns up to eight times its drive. In run 17 a placement buffer (buf_2) drove 1 mm of wire into the NOR that
# enables an SRAM, whose output slew followed its input's.
proc next_drive {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_.*_)(\d+)$} $master -> stem drive]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    set candidate [get_lib_cells -quiet */$stem$larger]
    if {$larger > $drive && $candidate ne "" && ![get_property [lindex $candidate 0] dont_use]} {
      return $stem$larger
    }
  }
  return ""
}
proc size_slew_violators {} {
  set sized {}
  foreach name [slew_violators] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cells [list $cell]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input slew_max] > 0.5} {
          foreach upstream [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
            lappend cells [get_cells -of_objects $upstream]
          }
        }
      }
      foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        set larger [next_drive $inst]
        if {$cell ne [lindex $cells 0] && $larger ne ""} {
          regexp {(\d+)$} $larger -> drive
          foreach step {4 8 16} {
            set candidate [regsub {\d+$} $larger $step]
            if {$step > $drive && $step <= 8 * [regexp -inline {\d+$} [[$inst getMaster] getName]]
                && [get_lib_cells -quiet */$candidate] ne ""} {
              set larger $candidate
            }
          }
        }
        if {$larger ne "" && [get_full_name $cell] ni $sized} {
          puts "eco: [get_full_name $cell] [[$inst getMaster] getName] to $larger for the slew at $name"
          replace_cell $cell $larger
          lappend sized [get_full_name $cell]
        }
      }
    }
  }
  return [llength $sized]
}
for {set round 1} {$round <= 2} {incr round} {
  set setup [functional_setup_slack]
  set over [dict size [capacitance_violators]]
  set slewed [expr {$slew_rounds ? [llength [slew_violators]] : 0}]
  if {$setup >= $round_margin / 2 && $over == 0 && $slewed == 0} {
    break
  }
  puts [format "eco round %d: slow setup %.3f ns, %d pins over their capacitance limit" $round $setup $over]
  if {$slew_rounds} {
    puts "eco round $round: [join [slew_violators]] over their slew limit"
  }
  remove_fillers
  global_route -start_incremental
  set before [instance_state]
  if {$slew_rounds} {
    size_slew_violators
  }
  size_capacitance_violators
  functional 1
  if {$slew_rounds} {
    repair_timing -setup -setup_margin $round_margin -skip_buffering -skip_buffer_removal -verbose
  } else {
    repair_timing -setup -setup_margin $round_margin -skip_buffering -verbose
  }
  functional 0
  repair_timing -hold -hold_margin $hold_margin -verbose
  legalize_changes $before
  reroute_touched $before
  route_eco
  repair_eco_antennas
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  read_extracted 5_4_eco_after_$round
  report_eco "round $round"
  step_time "round $round"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco done"
