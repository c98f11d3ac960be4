foreach path [list $::env(PINS_ODB) $::env(PINS_SPEC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# smp_i[7:0] to smp_i[7] ... smp_i[0]
proc expand {name} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
      lappend bits "$base\[$bit\]"
    }
    return $bits
  }
  return [list $name]
}

# pin table of the specification
set stream [open $::env(PINS_SPEC)]
set lines [split [read $stream] "\n"]
close $stream
set start [lsearch -exact $lines "Pins and floorplan"]
if {$start < 0} {
  puts "FAIL: the specification has no section Pins and floorplan"
  exit 1
}
set rows {}
set total_line ""
foreach line [lrange $lines [expr {$start + 2}] end] {
  if {[regexp {^[~=-]{3,}$} $line]} {
    break
  }
  if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
    lappend rows [list $cell]
  } elseif {[regexp {^\s+- (.*)$} $line -> cell] && [llength $rows]} {
    lset rows end [concat [lindex $rows end] [list $cell]]
  } elseif {[regexp {^\s{5,}(\S.*)$} $line -> more] && [llength $rows]} {
    set row [lindex $rows end]
    lset rows end [lreplace $row end end "[lindex $row end] $more"]
  }
  if {[regexp {(\d+) signal pads and (\d+) supply pads} $line -> signal_total supply_total]} {
    set total_line $line
  }
}
set counts {one 1 two 2 three 3 four 4}
set spec_side [dict create]
set spec_supplies [dict create]
set rules {}
foreach row [lrange $rows 1 end] {
  if {[llength $row] != 3} {
    puts "FAIL: unparsed pin table row: $row"
    exit 1
  }
  lassign $row side signals supplies
  set side [string tolower $side]
  if {$side ni {north east south west}} {
    puts "FAIL: unparsed side in the pin table: $side"
    exit 1
  }
  foreach {-> name} [regexp -all -inline {``([^`]+)``} $signals] {
    foreach signal [expand $name] {
      dict set spec_side $signal $side
    }
  }
  if {[regexp {``(\w+)`` in the middle of the group} $signals -> name]} {
    lappend rules [list middle $side $name]
  }
  if {[regexp {``(\w+)`` in the (\w+) corner slot} $signals -> name end]} {
    lappend rules [list corner $side $name $end]
  }
  set found 0
  foreach {-> count pair} [regexp -all -inline {(one|two|three|four) (VDD/VSS|IOVDD/IOVSS) pairs?} $supplies] {
    foreach net [split $pair /] {
      dict incr spec_supplies "$side $net" [dict get $counts $count]
    }
    incr found
  }
  if {$found == 0} {
    puts "FAIL: unparsed supplies in the pin table: $supplies"
    exit 1
  }
}
if {[dict size $spec_side] == 0 || $total_line eq ""} {
  puts "FAIL: the pin table or the pad totals were not found in the specification"
  exit 1
}

read_db $::env(PINS_ODB)
if {[info exists ::env(PINS_CASE)] && $::env(PINS_CASE) ne ""} {
  puts "applying case $::env(PINS_CASE)"
  source $::env(PINS_CASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]

# pads from the database
set pads {}
set corners {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *Corner [$master getName]]} {
    lappend corners $inst
  }
  if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [lindex [lsort -real -index 1 [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
  if {[regexp {IOPad(IOVdd|IOVss|Vdd|Vss)$} [$master getName] -> supply]} {
    set signal [string toupper $supply]
    set direction [expr {[string match *ss $supply] ? "ground" : "power"}]
  } else {
    set signal ""
    set direction ""
    set net [[$inst findITerm pad] getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        set signal [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
      }
    }
    if {$signal eq ""} {
      fail "[$inst getName] reaches no port"
    }
  }
  set signal [string map {\\ {}} $signal]
  set drive ""
  regexp {Out(\d+)mA$} [$master getName] -> drive

  # supply pins of the pad cell, core pair first
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      dict set nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  set supplies {}
  foreach pair {{vdd vss} {iovdd iovss}} {
    lappend supplies [join [lmap pin $pair { expr {[dict exists $nets $pin] ? [dict get $nets $pin] : "-"} }] /]
  }
  if {[string match *-* $supplies]} {
    fail "[$inst getName] has a supply pin on no net ($supplies)"
  }

  # bond pad over the pad cell
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    fail "[$inst getName] has no bond pad"
    set bond_x 0
    set bond_y 0
  } else {
    set bond_box [$bond getBBox]
    set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
    set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
    set bond_net [[$bond findITerm pad] getNet]
    if {$bond_net eq "NULL" || [string map {\\ {}} [$bond_net getName]] ne $signal} {
      fail "[$bond getName] is not on $signal"
    }
  }
  lappend pads [dict create inst $inst name [$inst getName] cell [$master getName] side $side \
    x $x y $y signal $signal direction $direction drive $drive supplies [join $supplies " "] \
    bond_x $bond_x bond_y $bond_y box $box]
}

# order along each side, from south to north or from west to east
set ordered {}
foreach side {north east south west} {
  set key [expr {$side in {east west} ? "y" : "x"}]
  set on_side [lmap pad $pads { expr {[dict get $pad side] eq $side ? $pad : [continue]} }]
  set index 0
  foreach pad [lsort -command [list apply {{key a b} {expr {[dict get $a $key] - [dict get $b $key]}}} $key] $on_side] {
    dict set pad order [incr index]
    lappend ordered $pad
  }
}

# generated pin list
set columns {side order pad cell signal direction drive_ma supplies bond_x_um bond_y_um}
set rows {}
foreach pad $ordered {
  lappend rows [list [dict get $pad side] [dict get $pad order] [dict get $pad name] [dict get $pad cell] \
    [dict get $pad signal] [dict get $pad direction] [dict get $pad drive] [dict get $pad supplies] \
    [format %.3f [um [dict get $pad bond_x]]] [format %.3f [um [dict get $pad bond_y]]]]
}
file mkdir [file dirname $::env(PINS_OUT)]
set stream [open $::env(PINS_OUT) w]
puts $stream "# generated by scripts/check_pin_list.tcl from [file tail $::env(PINS_ODB)], do not edit"
puts $stream [join $columns ,]
foreach row $rows {
  puts $stream [join $row ,]
}
close $stream
puts "wrote $::env(PINS_OUT) with [llength $ordered] pads"

# committed pin list
if {[info exists ::env(PINS_COMMITTED)] && $::env(PINS_COMMITTED) ne ""} {
  set committed_path $::env(PINS_COMMITTED)
  if {![file isfile $committed_path]} {
    fail "the committed pin list $committed_path is missing"
  } else {
    set stream [open $committed_path]
    set lines [lmap line [split [read $stream] "\n"] { expr {[string match #* $line] || $line eq "" ? [continue] : $line} }]
    close $stream
    if {[lindex $lines 0] ne [join $columns ,]} {
      fail "the committed pin list's columns are [lindex $lines 0], not [join $columns ,]"
    } else {
      set committed [dict create]
      foreach line [lrange $lines 1 end] {
        dict set committed [lindex [split $line ,] 2] $line
      }
      set differences 0
      foreach row $rows {
        set name [lindex $row 2]
        set line [join $row ,]
        if {![dict exists $committed $name]} {
          fail "$name is not in the committed list"
          incr differences
        } elseif {[dict get $committed $name] ne $line} {
          fail "$name differs from the committed list: $line in the layout, [dict get $committed $name] committed"
          incr differences
        }
        dict unset committed $name
      }
      foreach name [dict keys $committed] {
        fail "$name of the committed list is not in the layout"
        incr differences
      }
      if {$differences == 0} {
        puts "ok: the pin list equals $committed_path"
      }
    }
  }
} else {
  puts "note: no committed pin list given, none compared"
}

# pad totals
set signal_pads [lmap pad $ordered { expr {[dict get $pad direction] in {power ground} ? [continue] : $pad} }]
set supply_pads [lmap pad $ordered { expr {[dict get $pad direction] in {power ground} ? $pad : [continue]} }]
puts "[llength $signal_pads] signal pads and [llength $supply_pads] supply pads, the specification gives $signal_total and $supply_total"
if {[llength $signal_pads] != $signal_total} {
  fail "[llength $signal_pads] signal pads, not $signal_total"
}
if {[llength $supply_pads] != $supply_total} {
  fail "[llength $supply_pads] supply pads, not $supply_total"
}

# signal sides
set placed_side [dict create]
foreach pad $signal_pads {
  dict set placed_side [dict get $pad signal] [dict get $pad side]
}
dict for {signal side} $spec_side {
  if {![dict exists $placed_side $signal]} {
    fail "$signal has no pad"
  } elseif {[dict get $placed_side $signal] ne $side} {
    fail "$signal is on the [dict get $placed_side $signal] side, not $side"
  }
}
dict for {signal side} $placed_side {
  if {![dict exists $spec_side $signal]} {
    fail "$signal on the $side side is not in the specification's pin table"
  }
}

# supply pads on each side
set placed_supplies [dict create]
foreach pad $supply_pads {
  dict incr placed_supplies "[dict get $pad side] [dict get $pad signal]"
}
foreach key [lsort -unique [concat [dict keys $spec_supplies] [dict keys $placed_supplies]]] {
  set want [expr {[dict exists $spec_supplies $key] ? [dict get $spec_supplies $key] : 0}]
  set have [expr {[dict exists $placed_supplies $key] ? [dict get $placed_supplies $key] : 0}]
  if {$want != $have} {
    fail "$have $key pads, not $want"
  }
}

# placement rules of the table
foreach rule $rules {
  lassign $rule kind side name end
  set group [lmap pad $signal_pads {
    expr {[dict get $pad side] eq $side && [dict exists $spec_side [dict get $pad signal]]
      && [dict get $spec_side [dict get $pad signal]] eq $side ? $pad : [continue]}
  }]
  set names [lmap pad $group { dict get $pad signal }]
  set index [lsearch -exact $names $name]
  if {$index < 0} {
    fail "$name is not on the $side side"
    continue
  }
  if {$kind eq "middle"} {
    set middle [expr {([llength $group] - 1) / 2.0}]
    if {abs($index - $middle) > 0.5} {
      fail "$name is pad [expr {$index + 1}] of [llength $group] in the $side group, not in the middle"
    } else {
      puts "ok: $name is pad [expr {$index + 1}] of [llength $group] in the $side group"
    }
    continue
  }

  # corner slot: the last pad site before the corner cell at that end
  set pad [lindex $group $index]
  set box [dict get $pad box]
  set on_side [lmap other $ordered { expr {[dict get $other side] eq $side ? $other : [continue]} }]
  set last [expr {$end in {east north} ? [lindex $on_side end] : [lindex $on_side 0]}]
  set gap ""
  foreach corner $corners {
    set corner_box [$corner getBBox]
    if {$side in {north south} && [$corner_box yMin] <= [$box yMax] && [$corner_box yMax] >= [$box yMin]} {
      set distance [expr {$end eq "east" ? [$corner_box xMin] - [$box xMax] : [$box xMin] - [$corner_box xMax]}]
    } elseif {$side in {east west} && [$corner_box xMin] <= [$box xMax] && [$corner_box xMax] >= [$box xMin]} {
      set distance [expr {$end eq "north" ? [$corner_box yMin] - [$box yMax] : [$box yMin] - [$corner_box yMax]}]
    } else {
      continue
    }
    if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
      set gap $distance
    }
  }
  if {[dict get $last name] ne [dict get $pad name]} {
    fail "$name is not the $end end pad of the $side side ([dict get $last name] is)"
  } elseif {$gap eq "" || [um $gap] > 1.0} {
    fail "$name does not abut the $side side's $end corner cell"
  } else {
    puts "ok: $name is in the $side side's $end corner slot"
  }
}

if {$failures} {
  puts "PIN LIST FAILED ($failures)"
  exit 1
}
puts "PIN LIST PASSED"
