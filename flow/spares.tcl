set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# group layout
# Each group is two rows, west to east, with the name suffix, cell and tie of every member. A tie cell is named
# spare_N_tie_LEVEL and its net spare_N_LEVEL, since Verilog allows no net and cell of one name. Every tie cell
# drives eight inputs at most, the kit's fanout limit. The flop is held in reset with its clock low, so that its
# state is defined in every simulation.
set lower_cells {
  {flop sg13g2_sdfrbpq_1 low_0} {low_0 sg13g2_tielo {}} {inv_0 sg13g2_inv_2 high_0} {buf_0 sg13g2_buf_2 low_1}
}
set upper_cells {
  {mux_0 sg13g2_mux2_1 low_0} {nand_0 sg13g2_nand2_1 high_0} {nand_1 sg13g2_nand2_1 high_0} {high_0 sg13g2_tiehi {}}
  {aoi_0 sg13g2_a21oi_1 high_0} {nor_0 sg13g2_nor2_1 low_1} {nor_1 sg13g2_nor2_1 low_1} {low_1 sg13g2_tielo {}}
  {oai_0 sg13g2_o21ai_1 low_1}
}

proc master_of {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no master $cell"
  }
  return $master
}

set group_width 0
set group_area 0.0
foreach cells [list $lower_cells $upper_cells] {
  set width 0
  foreach member $cells {
    set master [master_of [lindex $member 1]]
    incr width [$master getWidth]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set group_width [expr {max($group_width, $width)}]
}

# target area
# One percent of the standard-cell area that the finished layout will have. Buffers, tree and repair cells added
# after this step took release 2.0 from 652,358 um2 in the netlist to 754,785 um2 at the end (run 20), so the
# netlist's area is scaled by 1.16.
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller]} {
    set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set target_area [expr {0.01 * 1.16 * $netlist_area}]
set target_groups [expr {max(1, int(round($target_area / $group_area)))}]

# rows by height, with the spans left free by placed cells, macros, halos and blockages
set spans [dict create]
set row_area 0.0
set xs {}
set ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
lassign [[lindex [$block getRows] 0] getOrigin] origin_x
set extent_x_low [tcl::mathfunc::min {*}$xs]
set extent_y_low [tcl::mathfunc::min {*}$ys]
set extent_width [expr {[tcl::mathfunc::max {*}$xs] - $extent_x_low}]
set extent_height [expr {[tcl::mathfunc::max {*}$ys] - $extent_y_low}]

set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# macro stack
# The channels between the SRAMs and the columns beside them hold the capture registers, the antenna diodes and the
# SRAMs' wiring. A group in the sample history channel of release 3.0's first build pushed those aside, and global
# routing overflowed next to it, so the stack's extent out to the west and north core edges takes no spares.
set core [$block getCoreArea]
set stack {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    if {$stack eq {}} {
      set stack [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $stack x0 y0 x1 y1
      set stack [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
if {$stack ne {}} {
  lassign $stack x0 y0 x1 y1
  lappend obstacles [list [$core xMin] $y0 [expr {$x1 + 2 * $row_height}] [$core yMax]]
}

# Returns the free intervals of a list of intervals after the cuts, both sorted by their start.
proc subtract {intervals cuts} {
  set result {}
  foreach interval $intervals {
    lassign $interval low high
    foreach cut $cuts {
      lassign $cut cut_low cut_high
      if {$cut_high <= $low || $cut_low >= $high} {
        continue
      }
      if {$cut_low > $low} {
        lappend result [list $low $cut_low]
      }
      set low [expr {max($low, $cut_high)}]
    }
    if {$high > $low} {
      lappend result [list $low $high]
    }
  }
  return $result
}

proc intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

set free [dict create]
dict for {y row_spans} $spans {
  set cuts {}
  foreach obstacle $obstacles {
    lassign $obstacle x_low y_low x_high y_high
    if {$y_low < $y + $row_height && $y_high > $y} {
      lappend cuts [list $x_low $x_high]
    }
  }
  dict set free $y [subtract [lsort -integer -index 0 [lmap span $row_spans {lrange $span 0 1}]] \
    [lsort -integer -index 0 $cuts]]
}

# free intervals of each pair of abutting rows, keyed by the lower row
set pairs [dict create]
dict for {y intervals} $free {
  set upper [expr {$y + $row_height}]
  if {[dict exists $free $upper]} {
    dict set pairs $y [intersect $intervals [dict get $free $upper]]
  }
}
if {[dict size $pairs] == 0} {
  error "spares: no two abutting rows"
}

# Finds the legal lower-left corner nearest to a grid point, within reach in x and y, or returns an empty list.
proc nearest_place {x y reach} {
  global pairs group_width site_width origin_x
  set best {}
  set best_distance ""
  dict for {row_y intervals} $pairs {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} {
      continue
    }
    foreach interval $intervals {
      lassign $interval low high
      set first [expr {$origin_x + int(ceil(($low - $origin_x) / double($site_width))) * $site_width}]
      set last [expr {$origin_x + int(floor(($high - $group_width - $origin_x) / double($site_width))) * $site_width}]
      if {$last < $first} {
        continue
      }
      set wanted [expr {$origin_x + int(round(($x - $origin_x) / double($site_width))) * $site_width}]
      set place_x [expr {min(max($wanted, $first), $last)}]
      set dx [expr {abs($place_x - $x)}]
      if {$dx > $reach} {
        continue
      }
      if {$best_distance eq "" || $dx + $dy < $best_distance} {
        set best [list $place_x $row_y]
        set best_distance [expr {$dx + $dy}]
      }
    }
  }
  return $best
}

# grid
# The grid spans the rows' extent, and every point takes the legal place nearest to it within a quarter pitch. The
# pitch starts from the row area per group, and the one whose point count is nearest the target is kept.
proc grid_places {columns lines} {
  global extent_x_low extent_y_low extent_width extent_height group_width row_height
  set pitch_x [expr {$extent_width / double($columns)}]
  set pitch_y [expr {$extent_height / double($lines)}]
  set reach [expr {0.25 * min($pitch_x, $pitch_y)}]
  set places {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$extent_x_low + ($column + 0.5) * $pitch_x - $group_width / 2.0}]
      set y [expr {$extent_y_low + ($line + 0.5) * $pitch_y - $row_height}]
      set place [nearest_place $x $y $reach]
      if {$place ne {}} {
        lappend places $place
      }
    }
  }
  return $places
}

set pitch [expr {sqrt($row_area / $target_groups)}]
set best {}
for {set step -30} {$step <= 40} {incr step} {
  set trial [expr {$pitch * (1.0 + $step / 100.0)}]
  set columns [expr {max(1, int(round($extent_width / $trial)))}]
  set lines [expr {max(1, int(round($extent_height / $trial)))}]
  set places [grid_places $columns $lines]
  set miss [expr {abs([llength $places] - $target_groups)}]
  if {$best eq {} || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && abs($step) < abs([lindex $best 1]))} {
    set best [list $miss $step $columns $lines $places]
  }
}
lassign $best miss step columns lines places
if {[llength $places] == 0} {
  error "spares: no legal place on the grid"
}
if {$extent_width / $columns < 2 * $group_width || $extent_height / $lines < 4 * $row_height} {
  error "spares: a pitch of $columns x $lines points is too fine, groups could overlap"
}

# groups
# Each group's cells are LOCKED (FIXED in DEF), so that placement works around them and no later step moves them.
# FIRM would not do, because flow/region_members.tcl releases FIRM cells before legalization.
proc member_name {group member} {
  lassign $member suffix cell tie
  return spare_${group}_[expr {$tie eq {} ? "tie_$suffix" : $suffix}]
}

proc add_row {group cells x y} {
  global block spans
  set orient ""
  foreach span [dict get $spans $y] {
    if {[lindex $span 0] <= $x && [lindex $span 1] > $x} {
      set orient [lindex $span 2]
    }
  }
  foreach member $cells {
    set inst [odb::dbInst_create $block [master_of [lindex $member 1]] [member_name $group $member]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x [[$inst getMaster] getWidth]
  }
}

proc tie_group {group cells} {
  global block
  foreach member $cells {
    if {[lindex $member 2] ne {}} {
      continue
    }
    set net [odb::dbNet_create $block spare_${group}_[lindex $member 0]]
    foreach iterm [[$block findInst [member_name $group $member]] getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
  }
  foreach member $cells {
    set tie [lindex $member 2]
    if {$tie eq {}} {
      continue
    }
    foreach iterm [[$block findInst [member_name $group $member]] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [$block findNet spare_${group}_$tie]
      }
    }
  }
}

set group 0
foreach place [lsort -integer -index 1 [lsort -integer -index 0 $places]] {
  lassign $place x y
  add_row $group $lower_cells $x $y
  add_row $group $upper_cells $x [expr {$y + $row_height}]
  tie_group $group [concat $lower_cells $upper_cells]
  incr group
}

set area [expr {$group * $group_area}]
set microns [$block getDbUnitsPerMicron]
puts [format "spares: %d groups of %.2f um2 on a %d x %d grid, pitch %.1f x %.1f um, %.0f um2 (target %.0f um2, %d)" \
  $group $group_area $columns $lines [expr {$extent_width / double($columns) / $microns}] \
  [expr {$extent_height / double($lines) / $microns}] $area $target_area $target_groups]
