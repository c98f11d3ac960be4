read_db $::env(PLACED_ODB)
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
  puts "applying case $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

# flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\+?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    fail "$name is not set in the flow configuration"
  }
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] ni $signal_layers} {
  fail "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER], outside Metal1 to Metal5"
}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not Metal5"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, aspect %.3f, cells %d (%.0f um2), macros %d (%.0f um2), utilization %.1f%%" \
  $core_width $core_height $aspect [llength $cells] $cell_area [llength $macros] $macro_area [expr {100 * $utilization}]]

# bars
# Release 3.0 has an outline of its own, and FLOORPLAN_BARS=compact holds it to that. Every other release keeps
# release 1.1's bars.
set bars [dict create aspect {1.6 1.8} utilization {0.48 0.58} east_column 320.0 region_width {600.0 700.0} \
  region_height {700.0 850.0} die_width {} die_height {} die_area {}]
if {[info exists ::env(FLOORPLAN_BARS)] && $::env(FLOORPLAN_BARS) eq "compact"} {
  set bars [dict create aspect {1.35 1.9} utilization {0.62 0.74} east_column 264.0 region_width {500.0 800.0} \
    region_height {500.0 800.0} die_width {1760.0 1937.0} die_height {2400.0 2642.0} die_area 4650000.0]
  puts "release 3.0 bars"
}

set die_height [um [$die dy]]
if {[dict get $bars die_width] ne ""} {
  lassign [dict get $bars die_width] low high
  if {$die_width < $low || $die_width > $high} {
    fail [format "die width %.2f um is outside %.0f to %.0f um" $die_width $low $high]
  }
  lassign [dict get $bars die_height] low high
  if {$die_height < $low || $die_height > $high} {
    fail [format "die height %.2f um is outside %.0f to %.0f um" $die_height $low $high]
  }
  set die_area [expr {$die_width * $die_height}]
  if {$die_area > [dict get $bars die_area]} {
    fail [format "die area %.0f um2 is over %.0f um2" $die_area [dict get $bars die_area]]
  } else {
    pass [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height $die_area]
  }
}
lassign [dict get $bars aspect] low high
if {$aspect < $low || $aspect > $high} {
  fail [format "core aspect %.3f is outside %.2f to %.2f" $aspect $low $high]
} else {
  pass [format "core aspect %.3f" $aspect]
}
lassign [dict get $bars utilization] low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] \
    [expr {100 * $high}]]
} else {
  pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
}

# macros
set grid [$tech getManufacturingGrid]
set sram_order {u_rfifo u_cand1 u_cand0 u_shist1 u_shist0 u_chist_odd u_chist_even}
set sram_faces {north south north south north south north}
if {[llength $macros] != 7} {
  fail "[llength $macros] macros, not 7"
}
set by_wrapper [dict create]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is placed [$inst getOrient], not R0 or MX"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach value [$inst getLocation] {
    if {$value % $grid != 0} {
      fail "$name at [$inst getLocation] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach wrapper $sram_order {
    if {[regexp "(^|\[/.\])${wrapper}\[/.\]u_macro$" $name]} {
      dict set by_wrapper $wrapper $inst
    }
  }
}

# pin edges and the rows in front of them
set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [$row getBBox]
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Depth of rows that cover x without a break, starting within two row heights of the edge (the row halo may cut the
# row that abuts it) and going outward. The gap between the edge and the first row is not counted.
proc row_depth {x edge direction} {
  global row_boxes row_height
  set spans {}
  foreach box $row_boxes {
    if {[um [$box xMin]] <= $x && [um [$box xMax]] >= $x} {
      lappend spans [list [um [$box yMin]] [um [$box yMax]]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  if {$direction eq "north"} {
    set reach ""
    foreach span $spans {
      lassign $span low high
      if {$reach eq "" && $low >= $edge - 0.001 && $low < $edge + 2 * $row_height} {
        set start $low
        set reach $high
      } elseif {$reach ne "" && abs($low - $reach) < 0.001} {
        set reach $high
      }
    }
    return [expr {$reach eq "" ? 0.0 : $reach - $start}]
  }
  set reach ""
  foreach span [lreverse $spans] {
    lassign $span low high
    if {$reach eq "" && $high <= $edge + 0.001 && $high > $edge - 2 * $row_height} {
      set start $high
      set reach $low
    } elseif {$reach ne "" && abs($high - $reach) < 0.001} {
      set reach $low
    }
  }
  return [expr {$reach eq "" ? 0.0 : $start - $reach}]
}

set previous_top ""
foreach wrapper $sram_order face $sram_faces {
  if {![dict exists $by_wrapper $wrapper]} {
    fail "no SRAM in $wrapper"
    continue
  }
  set inst [dict get $by_wrapper $wrapper]
  set box [$inst getBBox]
  if {$previous_top ne "" && [$box yMax] > $previous_top} {
    fail "$wrapper is not below the SRAM placed before it in the stack"
  }
  set previous_top [$box yMin]
  set sum 0.0
  set count 0
  set left ""
  set right ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + [um [$pin yMin]] + [um [$pin yMax]]}]
    incr count 2
    set left [expr {$left eq "" ? [um [$pin xMin]] : min($left, [um [$pin xMin]])}]
    set right [expr {$right eq "" ? [um [$pin xMax]] : max($right, [um [$pin xMax]])}]
  }
  set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set facing [expr {$sum / $count > $middle ? "north" : "south"}]
  if {$facing ne $face} {
    fail "$wrapper has its pins facing $facing, not $face"
  }
  set edge [expr {$facing eq "north" ? [um [$box yMax]] : [um [$box yMin]]}]
  set depth ""
  for {set x [expr {$left + 0.5}]} {$x < $right} {set x [expr {$x + 5.0}]} {
    set here [row_depth $x $edge $facing]
    set depth [expr {$depth eq "" ? $here : min($depth, $here)}]
  }
  puts [format "%-13s %-3s pins %s, rows in front %.2f um" $wrapper [$inst getOrient] $facing $depth]
  if {$depth < 60.0} {
    fail [format "%s has %.2f um of rows in front of its pins, under 60 um" $wrapper $depth]
  }

  # An MX row in front of a north pin edge puts the cells' NWell 1.7 um from the SRAM's, under NW.b1's 1.8 um.
  if {$facing eq "north"} {
    set front ""
    foreach row [$block getRows] {
      set low [um [[$row getBBox] yMin]]
      if {$low >= $edge - 0.001 && $low < $edge + $row_height && [um [[$row getBBox] xMin]] <= $left + 0.5} {
        set front $row
      }
    }
    if {$front eq ""} {
      fail "$wrapper has no row in front of its pin edge"
    } elseif {[$front getOrient] ne "R0"} {
      fail "$wrapper faces a row placed [$front getOrient], not R0"
    }
  }
}

set stack_left [um [[[lindex $macros 0] getBBox] xMin]]
set stack_right $stack_left
foreach inst $macros {
  set stack_left [expr {min($stack_left, [um [[$inst getBBox] xMin]])}]
  set stack_right [expr {max($stack_right, [um [[$inst getBBox] xMax]])}]
}
set west_column [expr {$stack_left - [um [$core xMin]]}]
set east_column [expr {[um [$core xMax]] - $stack_right}]
puts [format "west column %.2f um, stack %.2f um wide, east column %.2f um" $west_column [expr {$stack_right - $stack_left}] $east_column]
if {$west_column < 40.0 || $west_column > 45.0} {
  fail [format "west column of %.2f um, not about 40 um" $west_column]
}
if {$east_column < [dict get $bars east_column]} {
  fail [format "east column of %.2f um, under %.0f um" $east_column [dict get $bars east_column]]
}

# correlator region
# The flow drops the fence after placement, so a routed layout is held to the fence of the placed database that
# FLOORPLAN_REGION_ODB names.
if {[info exists ::env(FLOORPLAN_REGION_ODB)] && $::env(FLOORPLAN_REGION_ODB) ne ""} {
  if {![file isfile $::env(FLOORPLAN_REGION_ODB)]} {
    fail "$::env(FLOORPLAN_REGION_ODB) is missing"
  }
  set fence_db [odb::dbDatabase_create]
  odb::read_db $fence_db $::env(FLOORPLAN_REGION_ODB)
  set region [[[$fence_db getChip] getBlock] findRegion correlator]
  puts "correlator region from $::env(FLOORPLAN_REGION_ODB)"
} else {
  set region [$block findRegion correlator]
}
if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
  fail "no correlator region"
} else {
  set box [lindex [$region getBoundaries] 0]
  set width [um [$box getDX]]
  set height [um [$box getDY]]
  if {[$box xMin] != [$core xMin] || [$box yMin] != [$core yMin]} {
    fail "the correlator region is not in the south-west corner of the core"
  }
  lassign [dict get $bars region_width] low_width high_width
  lassign [dict get $bars region_height] low_height high_height
  if {$width < $low_width || $width > $high_width || $height < $low_height || $height > $high_height} {
    fail [format "the correlator region is %.2f x %.2f um, outside %.0f to %.0f x %.0f to %.0f um" $width $height \
      $low_width $high_width $low_height $high_height]
  }
  set inside 0
  set total 0
  foreach inst $cells {
    if {[regexp {^u_core/(u_corr|u_energy|u_cfar)/} [$inst getName]]} {
      incr total
      set cell [$inst getBBox]
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        incr inside
      }
    }
  }
  puts [format "correlator region %.2f x %.2f um holds %d of %d correlator, energy and CFAR cells" $width $height $inside $total]
  if {$total == 0 || $inside < 0.95 * $total} {
    fail "under 95% of the correlator cells lie in its region"
  }
}

# keep-outs
# Standard cells stay inside the core and 2 um clear of the macros' sides.
set crowded 0
foreach inst $cells {
  set box [$inst getBBox]
  set where ""
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set where "outside the core"
  }
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - 2000 && [$box xMin] < [$keepout xMax] + 2000 &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      set where "in the keep-out of [$macro getName]"
    }
  }
  if {$where ne ""} {
    incr crowded
    if {$crowded <= 10} {
      puts "  [$inst getName] lies $where"
    }
  }
}
if {$crowded > 0} {
  fail "$crowded standard cells lie outside the core or in a macro keep-out"
} else {
  pass "no standard cell in a keep-out"
}

# pads
set sides [dict create]
set pad_of_port [dict create]
set die_height [um [$die dy]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set distances [list [list west $x] [list east [expr {$die_width - $x}]] [list south $y] [list north [expr {$die_height - $y}]]]
  set side [lindex [lsort -real -index 1 $distances] 0 0]
  set along [expr {$side in {west east} ? $y : $x}]
  set label [string map {sg13g2_IOPad ""} $master]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set label [$bterm getName]
        dict set pad_of_port $label $inst
      }
    }
  }
  dict lappend sides $side [list $along $label $inst]
}

set expected_side [dict create]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  switch -regexp -- $name {
    {^smp_} { dict set expected_side $name west }
    {^rpt_} { dict set expected_side $name east }
    {^(spi_|irq$|rst_n$|test_mode$|scan_en$)} { dict set expected_side $name north }
    {^clk$} { dict set expected_side $name south }
    default { fail "port $name has no planned side" }
  }
}

set supplies {west {Vdd 1 Vss 1 IOVdd 1 IOVss 1} east {Vdd 1 Vss 1 IOVdd 1 IOVss 1}
  north {Vdd 2 Vss 2 IOVdd 1 IOVss 1} south {Vdd 2 Vss 2 IOVdd 1 IOVss 1}}
set order [dict create]
foreach side {west east north south} {
  set pads [lsort -real -index 0 [expr {[dict exists $sides $side] ? [dict get $sides $side] : {}}]]
  set labels [lmap pad $pads {lindex $pad 1}]
  dict set order $side $labels
  puts "$side: [join $labels { }]"
  foreach label $labels {
    if {[dict exists $expected_side $label] && [dict get $expected_side $label] ne $side} {
      fail "$label is on the $side side, not the [dict get $expected_side $label] side"
    }
  }
  dict for {kind count} [dict get $supplies $side] {
    set found [llength [lsearch -all -exact $labels $kind]]
    if {$found != $count} {
      fail "$side side has $found $kind pads, not $count"
    }
  }
}
dict for {port side} $expected_side {
  if {![dict exists $pad_of_port $port]} {
    fail "port $port has no pad"
  }
}

set west [dict get $order west]
set group [lsearch -all -regexp $west {^smp_}]
set first [lindex $group 0]
set last [lindex $group end]
if {[llength $group] != 18 || $last - $first != 17} {
  fail "the sample pads are not one group of 18 on the west side"
} else {
  set rank [expr {[lsearch -exact $west smp_clk] - $first}]
  if {$rank < 8 || $rank > 9} {
    fail "smp_clk is pad [expr {$rank + 1}] of 18 in the sample group, not in the middle"
  } else {
    pass "smp_clk is pad [expr {$rank + 1}] of 18 in the sample group"
  }
  set before [lrange $west [expr {$first - 2}] [expr {$first - 1}]]
  set after [lrange $west [expr {$last + 1}] [expr {$last + 2}]]
  if {[lsort $before] ne {Vdd Vss} && [lsort $after] ne {Vdd Vss}} {
    fail "the west core supply pair does not adjoin the sample pads"
  }
}

set south [lsort -real -index 0 [dict get $sides south]]
set clock_pad [lindex $south end]
if {[lindex $clock_pad 1] ne "clk"} {
  fail "the easternmost south pad is [lindex $clock_pad 1], not clk"
} else {
  set gap [expr {$die_width - [um [[[lindex $clock_pad 2] getBBox] xMax]]}]
  set corner_gap [expr {$gap - $::env(IO_SEALRING_OFFSET) - $::env(IO_BONDPAD_SIZE) - 180.0}]
  if {abs($corner_gap) > 0.01} {
    fail [format "clk is %.2f um from the south-east corner cell, not in the corner slot" $corner_gap]
  } else {
    pass "clk is in the south side's east corner slot"
  }
}
foreach pad $south {
  if {[lindex $pad 1] in {Vdd Vss} && [lindex $pad 0] > $die_width / 2} {
    fail [format "a south core supply pad lies in the eastern half (x %.1f um)" [lindex $pad 0]]
  }
}

# port shapes
# Every signal port is one shape on Metal5 over its own bond pad.
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] != 1} {
    fail "port [$port getName] has [llength $pins] pin shapes"
    continue
  }
  foreach shape [[lindex $pins 0] getBoxes] {
    if {[[$shape getTechLayer] getName] ne "Metal5"} {
      fail "port [$port getName] is drawn on [[$shape getTechLayer] getName], not Metal5"
    }
  }
}

# sample pads to rows
foreach port [lsort [dict keys $pad_of_port]] {
  if {![string match smp_* $port]} {
    continue
  }
  set inst [dict get $pad_of_port $port]
  set pin [[$inst findITerm p2c] getBBox]
  set nearest ""
  foreach box $row_boxes {
    set dx [expr {max(0.0, max([um [$box xMin]] - [um [$pin xMax]], [um [$pin xMin]] - [um [$box xMax]]))}]
    set dy [expr {max(0.0, max([um [$box yMin]] - [um [$pin yMax]], [um [$pin yMin]] - [um [$box yMax]]))}]
    set distance [expr {hypot($dx, $dy)}]
    set nearest [expr {$nearest eq "" ? $distance : min($nearest, $distance)}]
  }
  puts [format "%-12s p2c to nearest row %.2f um" $port $nearest]
  if {$nearest > 50.0} {
    fail [format "%s is %.2f um from the nearest row" $port $nearest]
  }
}

# scan
# Spare cells are counted neither way, since their flops are on no chain until a metal-only change takes one.
set scan 0
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[regexp {^sg13g2_df} $master]} {
    lappend plain [$inst getName]
  }
}
puts "scan flops $scan, flops without scan [llength $plain]"
if {$scan == 0} {
  fail "no scan flops"
}
if {[llength $plain] > 0} {
  fail "flops without scan: [lrange $plain 0 9]"
}

# routing layers
# Signal nets use Metal1 to Metal5, which the router is held to by MAX_ROUTING_LAYER above. Special wiring is checked here.
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        fail "net [$net getName] has a special wire on [[$shape getTechLayer] getName]"
      }
    }
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
