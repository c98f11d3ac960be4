# scan shift hold on the built tree
# The tester drives its pins against the clk pad's edge with no minimum delay, and the tree clocks the registers
# 1.3 to 3 ns later. Each failing input gets a chain of delay cells right after its pad, counted from its own slack
# at both corners, so that the whole fanout of the pin moves together. This runs on the tree database in a session of
# its own, because the stage before it repairs the func constraints.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(FLOW_SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# The forwarded report clock takes the slow corner's latency at the fast corner here (see report_hold.tcl).
set_false_path -hold -to [get_ports {rpt_data[*] rpt_valid}]
estimate_parasitics -placement

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set margin_ns 0.3
set chain_limit 10

# worst hold or removal slack of the paths from a port, over both corners
proc port_slack {port} {
  set slack 1.0
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -from [get_ports $port] -corner $corner -group_path_count 1] {
      set slack [expr {min($slack, [$path slack] * 1e9)}]
    }
  }
  return $slack
}

# a new instance name, since the step may run again on a database that has its cells
proc fresh_name {name} {
  set suffix ""
  while {[[ord::get_db_block] findInst $name$suffix] ne "NULL"} {
    append suffix _x
  }
  return $name$suffix
}

proc core_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

# side domains in scan shift
# In test mode the sample, SPI and report domains take clk through their test muxes, whose clk inputs hang on the
# trunk ahead of the core registers' taps. A domain that arrives more than 0.9 ns before the core registers' mean gets
# delay cells in front of its mux's clk input until it is within 0.3 ns, so that its port registers keep inside the
# port skew limit of 1.2 ns. A domain nearer than that is left alone, since every delay cell there adds to the hold
# and removal chains of the tester pins.
proc clock_pins_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[clock_pins_below [$output getNet]]
    } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set core_mean [expr {$sum / $count}]
set balance_ns 0.3
set balance_limit_ns 0.9
set side_delays 0
foreach mux [$block getInsts] {
  if {![regexp {u_clk_rst/u_(smp|spi|rpt)_clk_mux/u_cell$} [$mux getName] -> domain]} {
    continue
  }
  set pins [clock_pins_below [[$mux findITerm X] getNet]]
  set mean [mean_arrival $pins]
  set start $mean
  set count 0
  set sink [$mux findITerm A1]
  lassign [$sink getAvgXY] found x y
  while {$start < $core_mean - $balance_limit_ns && $mean < $core_mean - $balance_ns} {
    if {$count == $chain_limit} {
      error "$domain domain still [format %.3f [expr {$core_mean - $mean}]] ns early after $count delay cells"
    }
    set cell_name [fresh_name scan_clock_${domain}_$count]
    set delay [odb::dbInst_create $block $delay_master $cell_name]
    set output [odb::dbNet_create $block ${cell_name}_out]
    $output setSigType CLOCK
    [$delay findITerm A] connect [$sink getNet]
    [$delay findITerm X] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $sink disconnect
    $sink connect $output
    incr count
    incr side_delays
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
  }
  puts [format "scan clock %-4s %4d registers, %d delay cells, mean %.3f to %.3f ns against %.3f" $domain \
    [llength $pins] $count $start $mean $core_mean]
}

set inserted 0
foreach port [get_ports {rst_n scan_en spi_mosi spi_cs_n smp_i[*] smp_q[*] smp_valid}] {
  set name [get_full_name $port]
  set slack [port_slack $name]
  if {$slack >= $margin_ns} {
    continue
  }
  set pad [$block findInst u_pad_[string map {[ _ ] {}} $name]]
  if {$pad eq "NULL"} {
    error "no pad for $name"
  }
  set driver [$pad findITerm p2c]
  set loads [lsearch -all -inline -not -exact [[$driver getNet] getITerms] $driver]
  lassign [$driver getAvgXY] found x y
  lassign [core_point $x $y] x y
  set input [$driver getNet]
  set start $slack
  set count 0
  # A delay cell gives 0.44 to 0.46 ns at the corner that binds, so the first cells go in at once, 0.6 ns each.
  set first [expr {max(1, int(($margin_ns - $slack) / 0.6))}]
  while {$slack < $margin_ns} {
    if {$count == $chain_limit} {
      error "$name: hold slack still $slack ns after $count delay cells"
    }
    set cell_name [fresh_name scan_hold_[string map {[ _ ] {}} $name]_$count]
    set delay [odb::dbInst_create $block $delay_master $cell_name]
    set output [odb::dbNet_create $block ${cell_name}_out]
    [$delay findITerm A] connect $input
    [$delay findITerm X] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    set input $output
    incr count
    incr inserted
    if {$count >= $first} {
      estimate_parasitics -placement
      set slack [port_slack $name]
    }
  }
  puts [format "scan hold %-12s %2d delay cells, slack %.3f to %.3f ns" $name $count $start $slack]
}
puts "scan hold delay cells: $inserted"

# register paths that still miss, such as the sample FIFO pointers into their synchronizers
# Release 3.0's first layout lost 0.08 ns of this margin by sign-off on the SPI holding registers into the register
# file, which the ECO cannot see, since they cross clocks in functional mode. SCAN_HOLD_MARGIN raises it there.
set register_margin 0.1
if {[info exists ::env(SCAN_HOLD_MARGIN)]} {
  set register_margin $::env(SCAN_HOLD_MARGIN)
}
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $register_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb
puts "scan hold done"
