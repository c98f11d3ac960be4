source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step_start [clock seconds]
proc step_time {name} {
  set now [clock seconds]
  puts [format "eco step %-10s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# release 1.1's final layout and constraints
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.8E-04
set block [ord::get_db_block]
set db [ord::get_db]
step_time load

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name not found"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

set start_instances [dict create]
foreach inst [$block getInsts] {
  dict set start_instances [$inst getName] 1
}

# new cells go into fill
# Each cell takes the free span (fill only) of a row nearest to its target, and the fill cells that it covers are
# removed. The rest of the span is filled again at the end.
set site_name [[[lindex [$block getRows] 0] getSite] getName]
set rows [dict create]
foreach row [$block getRows] {
  if {[[$row getSite] getName] eq $site_name} {
    dict set rows [[$row getBBox] yMin] $row
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

# cells and fill of each row, by the row's bottom edge
set row_cells [dict create]
set row_fill [dict create]
proc add_to_rows {inst} {
  set box [$inst getBBox]
  dict for {bottom row} $::rows {
    if {[$box yMax] > $bottom && [$box yMin] < $bottom + $::row_height} {
      if {[is_fill $inst]} {
        dict lappend ::row_fill $bottom $inst
      } else {
        dict lappend ::row_cells $bottom [list [$box xMin] [$box xMax]]
      }
    }
  }
}
proc add_to_row {inst bottom} {
  set box [$inst getBBox]
  if {[is_fill $inst]} {
    dict lappend ::row_fill $bottom $inst
  } else {
    dict lappend ::row_cells $bottom [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] - [$box yMin] <= $row_height} {
    add_to_row $inst [$box yMin]
  } else {
    add_to_rows $inst
  }
}

proc row_spans {bottom} {
  set box [[dict get $::rows $bottom] getBBox]
  set blocked [lsort -integer -index 0 [expr {[dict exists $::row_cells $bottom] ? [dict get $::row_cells $bottom] : {}}]]
  set spans {}
  set x [$box xMin]
  foreach span $blocked {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend spans [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$box xMax]} {
    lappend spans [list $x [$box xMax]]
  }
  return $spans
}

set removed_fill 0
proc place_in_fill {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {bottom row} $::rows {
    set dy [expr {abs($bottom - $y)}]
    if {$dy > [ord::microns_to_dbu 40]} {
      continue
    }
    set origin [[$row getBBox] xMin]
    foreach span [row_spans $bottom] {
      lassign $span x0 x1
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {$origin + (($left - $origin) / $::site_width) * $::site_width}]
      if {$left < $x0} {
        incr left $::site_width
      }
      if {$left + $width > $x1} {
        continue
      }
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $bottom $left]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free span for [$inst getName] near $x $y"
  }
  lassign $best cost bottom left
  set row [dict get $::rows $bottom]
  set kept {}
  foreach fill [dict get $::row_fill $bottom] {
    set fbox [$fill getBBox]
    if {[$fbox xMax] > $left && [$fbox xMin] < $left + $width} {
      odb::dbInst_destroy $fill
      incr ::removed_fill
    } else {
      lappend kept $fill
    }
  }
  dict set ::row_fill $bottom $kept
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  dict lappend ::row_cells $bottom [list $left [expr {$left + $width}]]
}

proc add_cell {master name x y} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: $name could not be made"
  }
  place_in_fill $cell $x $y
  return $cell
}

set new_nets {}
proc new_net {name} {
  lappend ::new_nets $name
  return [odb::dbNet_create $::block $name]
}

proc hook {cell pin net} {
  [$cell findITerm $pin] connect $net
}

# A signal that release 1.1 buffers has one net for each group of its loads. A new load joins the copy with a pin
# nearest to it, so that it adds no long branch to a net that was routed for other loads, among the copies that drive
# fewer than the kit's fanout limit of 8 loads.
proc local_copy {name x y} {
  set best {}
  set nets [list [net $name]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set candidate [lindex $nets $index]
    set loads 0
    foreach iterm [$candidate getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
        continue
      }
      if {$loads >= 8} {
        continue
      }
      lassign [$inst getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no copy of $name has room for another load"
  }
  return [lindex $best 1]
}

proc signal {cell name} {
  lassign [$cell getLocation] x y
  return [local_copy $name $x $y]
}

proc location {inst_name} {
  set box [[inst $inst_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

global_route -start_incremental

# register CTRL.skip_empty, next to the request registers
# The write decode is built from the request synchronizer, the seen flag and the holding registers, as regs.sv
# decodes it. A CTRL write loads req_data[2]; every other cycle holds the bit.
set seen u_core/u_regs/req_seen_q\$_DFF_PN0_
set read_data u_core/u_regs/rd_data\\\[2\\\]\$_DFFE_PN0P_
set empty u_core/u_drain/empty_q\$_DFFE_PN0P_
lassign [location $seen] regs_x regs_y
lassign [location $read_data] read_x read_y
lassign [location $empty] drain_x drain_y

set request [new_net eco_skip_empty_request]
set addr_low [new_net eco_skip_empty_addr_low]
set addr_top [new_net eco_skip_empty_addr_top]
set ctrl_addr [new_net eco_skip_empty_ctrl_addr]
set ctrl_write [new_net eco_skip_empty_ctrl_write]
set next [new_net eco_skip_empty_next]
set skip [new_net u_core/skip_empty]

set cell [add_cell sg13g2_xor2_1 eco_skip_empty_request_xor $regs_x $regs_y]
hook $cell A [signal $cell u_core/u_regs/req_sync]
hook $cell B [signal $cell u_core/u_regs/req_seen_q]
hook $cell X $request

set cell [add_cell sg13g2_nor4_1 eco_skip_empty_addr_low_nor $regs_x $regs_y]
hook $cell A [signal $cell {u_core/req_addr\[1\]}]
hook $cell B [signal $cell {u_core/req_addr\[2\]}]
hook $cell C [signal $cell {u_core/req_addr\[3\]}]
hook $cell D [signal $cell {u_core/req_addr\[4\]}]
hook $cell Y $addr_low

set cell [add_cell sg13g2_nor2_1 eco_skip_empty_addr_top_nor $regs_x $regs_y]
hook $cell A [signal $cell {u_core/req_addr\[5\]}]
hook $cell B [signal $cell {u_core/req_addr\[6\]}]
hook $cell Y $addr_top

set cell [add_cell sg13g2_and3_1 eco_skip_empty_ctrl_addr_and $regs_x $regs_y]
hook $cell A $addr_low
hook $cell B $addr_top
hook $cell C [signal $cell {u_core/req_addr\[0\]}]
hook $cell X $ctrl_addr

set cell [add_cell sg13g2_and3_1 eco_skip_empty_ctrl_write_and $regs_x $regs_y]
hook $cell A $request
hook $cell B [signal $cell u_core/req_write]
hook $cell C $ctrl_addr
hook $cell X $ctrl_write

set cell [add_cell sg13g2_mux2_1 eco_skip_empty_next_mux $read_x $read_y]
hook $cell A0 $skip
hook $cell A1 [signal $cell {u_core/req_data\[2\]}]
hook $cell S $ctrl_write
hook $cell X $next

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The reset and scan enable trees are buffered to the kit's fanout limit of 8, so the register takes the nearest copy
# of each that has room for one more load.
proc root_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc copy_with_room {net cell} {
  lassign [$cell getLocation] x y
  set best {}
  set nets [list [root_of $net]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set candidate [lindex $nets $index]
    set loads 0
    set distance ""
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
      lassign [$inst getLocation] px py
      set reach [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance eq "" || $reach < $distance} {
        set distance $reach
      }
    }
    if {$loads < 8 && $distance ne "" && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $candidate]
    }
  }
  if {$best eq ""} {
    error "eco: no copy of [$net getName] has room for another load"
  }
  return [lindex $best 1]
}

# The register takes the least loaded clock leaf among the registers within 40 um of the read data register, and a
# copy with room of that register's reset.
set reach [ord::microns_to_dbu 40]
set choice {}
foreach candidate [$block getInsts] {
  if {![[$candidate getMaster] isSequential] || [$candidate findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [$candidate getLocation] x y
  set distance [expr {abs($x - $read_x) + abs($y - $read_y)}]
  set leaf [[$candidate findITerm CLK] getNet]
  if {$distance > $reach || $leaf eq "NULL" || [$candidate findITerm RESET_B] eq "NULL"} {
    continue
  }
  set load [llength [$leaf getITerms]]
  if {$choice eq "" || $load < [lindex $choice 0] || ($load == [lindex $choice 0] && $distance < [lindex $choice 1])} {
    set choice [list $load $distance [$candidate getName]]
  }
}
set neighbour [lindex $choice 2]
lassign [location $neighbour] register_x register_y
set register [add_cell sg13g2_sdfrbpq_1 u_core/u_regs/skip_empty\$_DFFE_PN0P_ $register_x $register_y]
set clock [pin_net $neighbour CLK]
hook $register D $next
hook $register CLK $clock
set reset [copy_with_room [pin_net $neighbour RESET_B] $register]
hook $register RESET_B $reset
hook $register Q $skip
puts "eco: skip_empty register beside $neighbour, on [$clock getName] ([llength [$clock getITerms]] pins) and [$reset getName]"

# scan chain
# The register is a scan flop and goes into the chain just ahead of its neighbour, whose scan input it now drives,
# so that every flop stays on a chain. That chain grows by one, and the chain table of release 1.1's scan step is
# printed again with it, for the scan shift test.
proc chain_of {inst} {
  set pin [$inst findITerm SCD]
  for {set steps 0} {$steps < 10000} {incr steps} {
    set net [$pin getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp {^smp_i\[(\d+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "eco: the scan path from [$inst getName] ends at [$net getName]"
    }
    set source [$driver getInst]
    set next ""
    foreach name {SCD D A pad} {
      if {[$source findITerm $name] ne "NULL"} {
        set next [$source findITerm $name]
        break
      }
    }
    if {$next eq ""} {
      error "eco: the scan path from [$inst getName] passes [$source getName], which has no scan input"
    }
    set pin $next
  }
  error "eco: the scan path from [$inst getName] has no end"
}

set chain [chain_of [inst $neighbour]]
set scan_in [[inst $neighbour] findITerm SCD]
set scan_enable [[inst $neighbour] findITerm SCE]
hook $register SCD [$scan_in getNet]
hook $register SCE [copy_with_room [$scan_enable getNet] $register]
$scan_in disconnect
$scan_in connect $skip

set stream [open $::env(ECO_SCAN_LOG)]
set chains 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^scan: chain (\d+), (\d+) flops, (.*)$} $line -> index flops rest]} {
    if {$index == $chain} {
      incr flops
    }
    puts "scan: chain $index, $flops flops, $rest"
    incr chains
  }
}
close $stream
if {$chains != 8} {
  error "eco: $::env(ECO_SCAN_LOG) gives $chains chains, not 8"
}
puts "eco: skip_empty register on scan chain $chain, ahead of $neighbour, scan enable from [[[$register findITerm SCE] getNet] getName]"

# read-back at CTRL bit 2
# The read data register loads read_value[2] on a read request and holds otherwise. Release 1.1 reads 0 at CTRL, so
# the bit is ORed into its next state on a CTRL read.
set read_hit [new_net eco_skip_empty_read_hit]
set read_select [new_net eco_skip_empty_read_select]
set read_next [new_net eco_skip_empty_read_next]
set read_d [[inst $read_data] findITerm D]
set read_old [$read_d getNet]

set cell [add_cell sg13g2_and3_1 eco_skip_empty_read_hit_and $read_x $read_y]
hook $cell A $request
hook $cell B $ctrl_addr
hook $cell C $skip
hook $cell X $read_hit

set cell [add_cell sg13g2_nor2b_1 eco_skip_empty_read_select_nor $read_x $read_y]
hook $cell A [signal $cell u_core/req_write]
hook $cell B_N $read_hit
hook $cell Y $read_select

set cell [add_cell sg13g2_or2_1 eco_skip_empty_read_or $read_x $read_y]
hook $cell A $read_old
hook $cell B $read_select
hook $cell X $read_next
$read_d disconnect
$read_d connect $read_next

# empty slot descriptor in the drain
# At a close empty_q loads (close_count == 0); with skip_empty set and dropped clear it loads 0 instead. In every other
# cycle the added term is 1 and empty_q keeps its release 1.1 next state.
set keep [new_net eco_skip_empty_keep]
set empty_next [new_net eco_skip_empty_empty_next]
set empty_d [[inst $empty] findITerm D]
set empty_old [$empty_d getNet]

set cell [add_cell sg13g2_nand3b_1 eco_skip_empty_keep_nand $drain_x $drain_y]
hook $cell A_N [signal $cell u_core/close_dropped]
hook $cell B [signal $cell u_core/close]
hook $cell C $skip
hook $cell Y $keep

set cell [add_cell sg13g2_and2_1 eco_skip_empty_empty_and $drain_x $drain_y]
hook $cell A $empty_old
hook $cell B $keep
hook $cell X $empty_next
$empty_d disconnect
$empty_d connect $empty_next

puts "eco: [expr {[llength [$block getInsts]] - [dict size $start_instances] + $removed_fill}] logic cells added, $removed_fill fill cells removed"
step_time edit

# cells and nets of release 1.1, which the repairs below must leave alone
set kept_instances {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![is_fill $inst] && [dict exists $start_instances [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept_instances $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![$net isSpecial] && [lsearch -exact $new_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
# buffering of the new nets
# Release 1.1's cells and nets are held, so repair_design buffers and sizes only what the edit made: the skip_empty
# net runs from the register file to the drain, about 1.9 mm.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
# The list is taken first, since placing a cell destroys fill instances that a running walk would still visit.
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_instances [$inst getName]] && ![string match eco_skip_empty_* [$inst getName]]
      && [$inst getName] ne "u_core/u_regs/skip_empty\$_DFFE_PN0P_"} {
    lappend repair_cells $inst
  }
}
foreach inst $repair_cells {
  lassign [$inst getLocation] x y
  place_in_fill $inst $x $y
}
puts "eco: [llength $repair_cells] repair cells placed in fill: [lmap inst $repair_cells {$inst getName}]"
check_placement
global_connect
step_time repair

# release 1.1's flags back
foreach inst $kept_instances {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# touched nets lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $start_instances [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
lappend touched $read_old $empty_old
set touched [lsort -unique $touched]
set unrouted 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: [llength $touched] nets touched, $unrouted wires removed: [lmap net $touched {$net getName}]"
global_route -end_incremental
step_time groute

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_skip_empty_drc.rpt -verbose 1

# antenna diodes
# The router's own antenna repair legalizes its diodes with the detailed placer, which finds no room while the fill
# is in. Each net that breaks the rule gets a diode in fill beside each of its gate inputs and is routed again.
# Every net is checked, since the router may move wires of nets that the edit did not touch: on run 29's layout it
# took the wire of the chain's output net (net8559) over the rule.
set diodes 0
set antenna_report $::env(REPORTS_DIR)/5_5_skip_empty_antenna_round.log
for {set round 1} {$round <= 3} {incr round} {
  set violating {}
  if {[check_antennas -report_file $antenna_report] > 0} {
    set stream [open $antenna_report]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^Net: (\S+)} $line -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: antenna report names $name, which is no net"
        }
        lappend violating $net
      }
    }
    close $stream
    if {$violating eq ""} {
      error "eco: check_antennas found violations that $antenna_report does not name"
    }
  }
  puts "eco antenna round $round: [llength $violating] nets: [lmap net $violating {$net getName}]"
  if {$violating eq ""} {
    break
  }
  global_route -start_incremental
  foreach net $violating {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq [$db findMaster sg13g2_antennanp]} {
        continue
      }
      lassign [location [[$iterm getInst] getName]] x y
      set diode [add_cell sg13g2_antennanp eco_skip_empty_antenna_$diodes $x $y]
      hook $diode A $net
      incr diodes
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_skip_empty_drc.rpt -verbose 1
}
puts "eco: $diodes antenna diodes"
puts "eco antenna violations: [check_antennas -report_file $::env(REPORTS_DIR)/5_5_skip_empty_antennas.log]"
puts "eco router violations: [drt::detailed_route_num_drvs]"
step_time droute

# the rest of each span is filled again, under names of its own
# The placer keeps the cells that it read at its last run: on run 29's layout it put fill over the sites of an antenna
# diode placed since then. check_placement reads the database again first, and fill that still lies wholly under a
# new cell is removed, while a partial overlap stops the ECO.
check_placement
filler_placement -prefix FILLER_eco_ $::env(FILL_CELLS)
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_instances [$inst getName]] && ![is_fill $inst]} {
    lappend new_boxes [$inst getBBox]
  }
}
set buried 0
foreach fill [$block getInsts] {
  if {![string match FILLER_eco_* [$fill getName]]} {
    continue
  }
  set fbox [$fill getBBox]
  foreach box $new_boxes {
    if {[$fbox xMin] < [$box xMax] && [$box xMin] < [$fbox xMax] && [$fbox yMin] < [$box yMax] && [$box yMin] < [$fbox yMax]} {
      if {[$fbox xMin] >= [$box xMin] && [$fbox xMax] <= [$box xMax] && [$fbox yMin] >= [$box yMin] && [$fbox yMax] <= [$box yMax]} {
        puts "eco: [$fill getName] lies under a new cell and is removed"
        odb::dbInst_destroy $fill
        incr buried
        break
      }
      error "eco: [$fill getName] overlaps a new cell in part"
    }
  }
}
puts "eco: $buried fill cells under new cells removed"
check_placement
global_connect

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_instances [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
puts "eco: [llength $added] cells added, $removed_fill fill cells removed"
foreach line $added {
  puts "eco added $line"
}
step_time fill

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco done"
