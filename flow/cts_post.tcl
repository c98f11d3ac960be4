# constraints with the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
# Scan enable is left free in the flow, so that shift paths get hold repair. The sign-off modes hold it.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# tree buffers pushed off their loads
# The tree builder puts a branch buffer at the middle of its loads, and where that lies on a macro the legalizer
# moves it to the nearest free row, in release 3.0's sample clock tree 330 um away, across the macro, with 291 ps of
# slew at the far load. CLOCK_PULL_BUFFERS puts each such buffer back at its loads' middle, 150 um or more from where
# it stands, and the legalizer then finds a row beside them.
if {[info exists ::env(CLOCK_PULL_BUFFERS)] && $::env(CLOCK_PULL_BUFFERS)} {
  set pulled 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) >= [ord::microns_to_dbu 150]} {
      $inst setLocation $x $y
      incr pulled
      puts [format "clock buffer %s pulled %.0f um to its %d loads" [$inst getName] \
        [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] $loads]
    }
  }
  if {$pulled > 0} {
    detailed_placement
  }
  puts "clock buffers pulled: $pulled"
}

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] report_hold.tcl]

# With both corners loaded, the forwarded report clock takes the slow corner's latency up to the divider against fast
# data. The report pins' hold is left to the delay cells of report_hold.tcl and to sign-off, which reads one corner at
# a time.
set_false_path -hold -to [get_ports {rpt_data[*] rpt_valid}]
# The same mixing takes the divided clock's fast latency as the strobe of slow setup, and the report registers' scan
# data input behind its lockup latch read -0.36 ns here and +0.80 ns with the slow corner alone. Their functional
# inputs have a core period of slack, so setup into the divided clock is left to sign-off too.
set_false_path -setup -from [get_clocks core_clk] -to [get_clocks rpt_div_clk]
# Hold into the divided clock is read wrongly here for the same reason, and flow/report_hold_corner.tcl repairs it
# after this stage with one corner loaded at a time.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rpt_div_clk]

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
