read_db $::env(SPARES_ODB)
if {[info exists ::env(SPARES_CASE)] && $::env(SPARES_CASE) ne ""} {
  puts "applying case $::env(SPARES_CASE)"
  source $::env(SPARES_CASE)
}

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# spares and the rest of the standard cells
set spares {}
set spare_area 0.0
set cell_area 0.0
set by_cell [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  if {[is_spare $inst]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + [area_of $inst]}]
    dict incr by_cell [$master getName]
  } else {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
}
if {[llength $spares] == 0} {
  fail "no spare_ cells in $::env(SPARES_ODB)"
}
dict for {cell count} [lsort -stride 2 $by_cell] {
  puts [format "%-18s %4d" $cell $count]
}

# placement and dont_touch
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    fail "[$inst getName] is not dont_touch"
  }
}

# pins
set tie_nets [dict create]
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    set net [$iterm getNet]
    if {$type in {POWER GROUND}} {
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail "supply pin [pin_name $iterm] is on no $type net"
      }
    } elseif {[$iterm isOutputSignal] && ![is_tie $inst]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        fail "output [pin_name $iterm] drives net [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      fail "[expr {[is_tie $inst] ? "tie output" : "input"}] [pin_name $iterm] is on no net"
    } else {
      dict set tie_nets [$net getName] $net
    }
  }
}

# A tie net must be driven by one tie cell of the spares alone, and reach no pin of another cell and no port.
dict for {name net} $tie_nets {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
    if {![is_spare [$iterm getInst]]} {
      fail "spare net $name reaches [pin_name $iterm], which is no spare"
    }
  }
  if {[llength $drivers] != 1 || ![is_tie [[lindex $drivers 0] getInst]]} {
    fail "spare net $name is driven by [llength $drivers] pins ([lmap iterm $drivers {pin_name $iterm}]), not a tie"
  }
  if {[llength [$net getBTerms]] > 0} {
    fail "spare net $name reaches a port"
  }
  if {![$net isDoNotTouch]} {
    fail "spare net $name is not dont_touch"
  }
}
puts "tie nets [dict size $tie_nets]"

# area
if {$cell_area > 0} {
  set percent [expr {100.0 * $spare_area / $cell_area}]
  puts [format "spare cells %d, %.0f um2, %.2f%% of the other standard cells' %.0f um2" [llength $spares] $spare_area \
    $percent $cell_area]
  if {$percent < 0.7 || $percent > 1.5} {
    fail [format "spare area is %.2f%% of the standard-cell area, outside 0.7%% to 1.5%%" $percent]
  }
} else {
  fail "no standard cells besides the spares"
}

if {$failures > 0} {
  puts "SPARE CELLS FAILED: $failures"
  exit 1
}
puts "SPARE CELLS PASSED"
