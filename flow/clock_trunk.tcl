set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set spacing [expr {180 * $micron}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]

# clock root on the core side of the clk pad
set root_iterm ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set pin [[$iterm getInst] findITerm p2c]
  if {$pin ne "NULL"} {
    set root_iterm $pin
  }
}
set root_net [$root_iterm getNet]
lassign [$root_iterm getAvgXY] found pad_x pad_y

# macro stack and its channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros [lsort -integer -index 1 $macros]
set stack_west [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 0}]]
set stack_east [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 2}]]
set stack_south [lindex $macros 0 1]
set channels {}
set top [$core yMax]
foreach box [lreverse $macros] {
  if {$top - [lindex $box 3] > 20 * $micron} {
    lappend channels [expr {([lindex $box 3] + $top) / 2}]
  }
  set top [lindex $box 1]
}

# zones
# Below the stack the field is cut into tiles of about 330 by 350 um. East of the stack the column is cut into bands
# of about 300 um. Between the macros each channel is cut into segments of about 420 um, and the cells beside the
# macros join the channel nearest in height, so that no branch crosses a macro.
set field_width [expr {[$core xMax] - [$core xMin]}]
set tile_columns [expr {int(ceil($field_width / (330.0 * $micron)))}]
set tile_rows [expr {int(ceil(($stack_south - [$core yMin]) / (350.0 * $micron)))}]
set band_count [expr {int(ceil(([$core yMax] - $stack_south) / (300.0 * $micron)))}]
set segment_count [expr {int(ceil(($stack_east - [$core xMin]) / (420.0 * $micron)))}]

proc clock_zone {x y geometry} {
  dict with geometry {
    if {$y < $stack_south} {
      set column [expr {min($tile_columns - 1, ($x - $core_west) * $tile_columns / $field_width)}]
      set row [expr {min($tile_rows - 1, ($y - $core_south) * $tile_rows / ($stack_south - $core_south))}]
      return field_${column}_$row
    }
    if {$x >= $stack_east} {
      set band [expr {min($band_count - 1, ($y - $stack_south) * $band_count / ($core_north - $stack_south))}]
      return east_$band
    }
    set nearest 0
    for {set index 1} {$index < [llength $channels]} {incr index} {
      if {abs($y - [lindex $channels $index]) < abs($y - [lindex $channels $nearest])} {
        set nearest $index
      }
    }
    set segment [expr {min($segment_count - 1, ($x - $core_west) * $segment_count / ($stack_east - $core_west))}]
    return channel_${nearest}_$segment
  }
}
set geometry [dict create core_west [$core xMin] core_south [$core yMin] core_north [$core yMax] \
  stack_south $stack_south stack_east $stack_east channels $channels field_width $field_width \
  tile_columns $tile_columns tile_rows $tile_rows band_count $band_count segment_count $segment_count]

# clock gates by zone
# Each clock gate of the RTL is copied into every zone that holds its registers, and each copy takes the registers of
# its zone. A copy joins its zone like a sink, but is fed from ahead of the tap, where the balance step adds its delay.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate_zone [dict create]
set gate_nets {}
# The tree builder finds no net whose name holds an escaped bracket, and a dot reads as a divider in the parasitics,
# so every gated net gets a plain name. The copies sit in the top module, where a slash reads as a path through module
# instances that does not exist once a bracket or dot of the gate's path is replaced (the counters' gates), so
# CLOCK_FLAT_NAMES replaces the slashes too.
set plain_map {\\ "" \[ _ \] _ . _}
if {[info exists ::env(CLOCK_FLAT_NAMES)] && $::env(CLOCK_FLAT_NAMES)} {
  lappend plain_map / _
}
if {[info exists ::env(CLOCK_GATE_ZONES)] && $::env(CLOCK_GATE_ZONES)} {
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {[[$iterm getInst] getMaster] eq $gate_master} {
      lappend gates [$iterm getInst]
    }
  }
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set by_zone [dict create]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend by_zone [clock_zone $x $y $geometry] $iterm
      }
    }
    set plain [string map $plain_map [$gate getName]]
    set rtl_net [$output getNet]
    set first 1
    dict for {zone iterms} $by_zone {
      if {$first} {
        set copy $gate
        set first 0
      } else {
        set copy [odb::dbInst_create $block $gate_master "${plain}_$zone"]
        foreach pin {GATE SCE CLK} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
      }
      set net [odb::dbNet_create $block "${plain}_${zone}_out"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] disconnect
      [$copy findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $copy setPlacementStatus PLACED
      dict set gate_zone [$copy findITerm CLK] $zone
      lappend gate_nets [$net getName]
      puts [format "clock gate %-50s %5d sinks in %s" [$copy getName] [llength $iterms] $zone]
    }
    if {[llength [$rtl_net getITerms]] == 0 && [llength [$rtl_net getBTerms]] == 0} {
      odb::dbNet_destroy $rtl_net
    }
  }
}

set zones {}
set branches {}
foreach iterm [$root_net getITerms] {
  if {$iterm eq $root_iterm} {
    continue
  }
  if {[[$iterm getMTerm] getName] ni {CLK GATE_N} && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend branches $iterm
    continue
  }
  if {[dict exists $gate_zone $iterm]} {
    dict lappend zones [dict get $gate_zone $iterm] $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend zones [clock_zone $x $y $geometry] $iterm
}

# trunk lines
# The south line runs one row above the core's south edge, the east line up the middle of the east column.
set south_y [expr {[$core yMin] + 15 * $micron}]
set east_x [expr {($stack_east + [$core xMax]) / 2}]
set root_x [expr {min($pad_x, [$core xMax] - 15 * $micron)}]

set taps {}
dict for {zone iterms} $zones {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  if {[string match channel_* $zone]} {
    set y [lindex $channels [lindex [split $zone _] 1]]
  }
  dict set taps $zone [list $x $y]
}
set west_end $root_x
set north_end $south_y
dict for {zone point} $taps {
  lassign $point x y
  if {[string match field_* $zone]} {
    set west_end [expr {min($west_end, $x)}]
  } else {
    set north_end [expr {max($north_end, $y)}]
  }
}

proc new_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Places buffers every $spacing from one point to another along a straight line and returns the nets after each.
proc buffer_line {master prefix from_x from_y to_x to_y input} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {int(ceil($length / double($::clock_spacing)))}]
  set nets {}
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
    set input [new_buffer $master ${prefix}_$step $x $y $input]
    lappend nets [list $x $y $input]
  }
  return $nets
}
set ::clock_spacing $spacing

set root_out [new_buffer $trunk_master clock_root $root_x $south_y $root_net]
set south_line [concat [list [list $root_x $south_y $root_out]] \
  [buffer_line $trunk_master clock_south $root_x $south_y $west_end $south_y $root_out]]
set branch [lindex $south_line 0]
foreach node $south_line {
  if {abs([lindex $node 0] - $east_x) < abs([lindex $branch 0] - $east_x)} {
    set branch $node
  }
}
set east_line [concat [list $branch] \
  [buffer_line $trunk_master clock_north [lindex $branch 0] $south_y [lindex $branch 0] $north_end [lindex $branch 2]]]

# feeders and taps
# Each tap is fed from the nearest node of its line, first upwards and then across, and the sinks of its zone move onto it.
set nodes [concat $south_line [lrange $east_line 1 end]]
set tap_nets {}
dict for {zone point} $taps {
  lassign $point x y
  if {[string match field_* $zone]} {
    set line $south_line
    set axis 0
    set target $x
  } else {
    set line $east_line
    set axis 1
    set target $y
  }
  set node [lindex $line 0]
  foreach candidate $line {
    if {abs([lindex $candidate $axis] - $target) < abs([lindex $node $axis] - $target)} {
      set node $candidate
    }
  }
  lassign $node node_x node_y input
  set feed [buffer_line $tap_master clock_feed_$zone $node_x $node_y $node_x $y $input]
  if {[llength $feed] > 0} {
    set input [lindex $feed end 2]
  }
  set reach [buffer_line $tap_master clock_reach_$zone $node_x $y $x $y $input]
  if {[llength $reach] > 0} {
    set input [lindex $reach end 2]
  }
  lappend nodes {*}$feed
  set sinks {}
  foreach iterm [dict get $zones $zone] {
    if {[dict exists $gate_zone $iterm]} {
      $iterm disconnect
      $iterm connect $input
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set tap [new_buffer $tap_master clock_tap_$zone $x $y $input]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend tap_nets [$tap getName]
  puts [format "clock tap %-14s %5d sinks at %8.2f %8.2f" $zone [llength $sinks] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# test clock muxes
# The muxes that pass clk to the sample, SPI and report domains in test mode hang on the nearest node of a trunk line
# or of a feeder's upward run, ahead of the channel runs, the taps' trees and the delay buffers. Their domains then add
# a mux and a tree of their own, and arrive in scan shift near the core registers' mean, which the port skew limit
# needs.
foreach iterm $branches {
  lassign [$iterm getAvgXY] found x y
  set best [lindex $nodes 0]
  foreach node $nodes {
    if {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y) < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
      set best $node
    }
  }
  $iterm disconnect
  $iterm connect [lindex $best 2]
  puts [format "clock branch %s/%s on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[lindex $best 2] getName]]
}

# the side clocks get stock trees below their test muxes
set side_nets {}
foreach inst [$block getInsts] {
  if {[regexp {u_clk_rst/u_(smp|spi|rpt)_clk_mux/u_cell$} [$inst getName]]} {
    lappend side_nets [[[$inst findITerm X] getNet] getName]
  }
}

set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {[info exists ::env(CLOCK_TREE_BUFFERS)]} {
  set tree_buffers $::env(CLOCK_TREE_BUFFERS)
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list $tree_buffers \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets [concat $tap_nets $side_nets $gate_nets]]
if {[info exists ::env(CLOCK_TREE_DUMMY_LOADS)] && !$::env(CLOCK_TREE_DUMMY_LOADS)} {
  lappend ::env(CTS_ARGS) -dont_use_dummy_load
}
puts "clock trunk: [llength $south_line] south and [llength $east_line] east nodes, [llength $tap_nets] taps"
