# report register hold at one corner
# With both corners loaded, the divided report clock takes the slow corner's latency up to the divider at the fast
# corner too, which made the flow's repair put 8 delay cells ahead of each report register where sign-off needed one.
# The two-corner sessions leave core_clk to rpt_div_clk hold alone (cts_post.tcl, eco.tcl), and this session repairs
# it with the one corner named in CORNERS loaded. make cts runs it once for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# only endpoints of the divided clock
foreach clock [all_clocks] {
  if {[get_name $clock] ne "rpt_div_clk"} {
    set_false_path -hold -to $clock
  }
}
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

# The cells of an earlier corner's session are set free for this repair, which otherwise stops with RSZ-3009 where
# a driver's only load is dont_touch.
foreach inst [$block getInsts] {
  if {[string match report_hold_* [lindex [split [$inst getName] /] end]]} {
    $inst setDoNotTouch 0
  }
}
set report_pins [get_pins -of_objects [all_registers -clock rpt_div_clk] -filter "direction == input"]
proc report_hold_slack {} {
  set slack 1.0
  foreach path [find_timing_paths -path_delay min -to $::report_pins -group_path_count 1] {
    set slack [expr {min($slack, [$path slack] * 1e9)}]
  }
  return $slack
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set start [report_hold_slack]

# The ECO moves the divider up to 0.3 ns later at the slow corner after its own repair (run 10), to keep it within
# the scan shift port skew, and leaves this hold alone. The margin takes that on top of the flow's hold margin.
set margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.3}]
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement
global_connect

# The new cells take names of their own, and all of them are dont_touch, since the two-corner sessions after this one
# read their paths wrongly.
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    set path [lrange [split $name /] 0 end-1]
    set suffix 0
    while {[$block findInst [join [concat $path [list report_hold_${corner}_$suffix]] /]] ne "NULL"} {
      incr suffix
    }
    $inst rename [join [concat $path [list report_hold_${corner}_$suffix]] /]
    incr added
  }
}
foreach inst [$block getInsts] {
  if {[string match report_hold_* [lindex [split [$inst getName] /] end]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
puts [format "report hold %s: %d cells, worst slack %.3f to %.3f ns, margin %.2f ns" $corner $added $start \
  [report_hold_slack] $margin]
write_db $::env(RESULTS_DIR)/4_cts.odb
puts "report hold $corner done"
