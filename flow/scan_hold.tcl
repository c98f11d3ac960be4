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
set margin_ns 0.15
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

proc core_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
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
    set cell_name scan_hold_[string map {[ _ ] {}} $name]_$count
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
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb
puts "scan hold done"
