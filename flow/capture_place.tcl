# capture registers at the macro pins
# Each macro's read data registers (functional and BIST) are placed by hand in the rows in front of its pin edge,
# each as near its A_DOUT pin as the row allows, and held there through global placement, so that A_DOUT needs no
# buffer. The read data nets are marked dont_touch so that no repair puts one there. R0 pins face south, and the
# first row below them is cut by the row halo. MX pins face north, and the channel's first row starts 2.18 um above
# them. Global placement diverged with a region for each macro's registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set capture_fill 0.7
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set wanted {}
  set width 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    [$iterm getNet] setDoNotTouch 1
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set register [$load getInst]
        lappend wanted [list $register $pin_x]
        incr width [[$register getMaster] getWidth]
      }
    }
  }
  set rows [expr {max(2, int(ceil($width / ($capture_fill * [$box getDX]))))}]

  # row origins, nearest the pin edge first
  set row_y {}
  for {set row 0} {$row < $rows} {incr row} {
    if {[$macro getOrient] eq "R0"} {
      lappend row_y [expr {[$box yMin] - ($row + 2) * $row_height}]
    } else {
      lappend row_y [expr {[$box yMin] + (32 + $row) * $row_height}]
    }
  }

  # Each register goes to the row where it lands nearest its pin, left to right in pin order.
  set cursor [lrepeat $rows [$core xMin]]
  foreach entry [lsort -integer -index 1 $wanted] {
    lassign $entry register pin_x
    set cell_width [[$register getMaster] getWidth]
    set goal [expr {$pin_x - $cell_width / 2}]
    set best_row 0
    set best_x 0
    set best_cost -1
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {max($goal, [lindex $cursor $row])}]
      set x [expr {[$core xMin] + int(ceil(($x - [$core xMin]) / double($site_width))) * $site_width}]
      set cost [expr {abs($x - $goal)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_row $row
        set best_x $x
        set best_cost $cost
      }
    }
    if {$best_x + $cell_width > [$core xMax]} {
      error "[$register getName] does not fit in front of [$macro getName]"
    }
    $register setOrient [dict get $row_orient [lindex $row_y $best_row]]
    $register setLocation $best_x [lindex $row_y $best_row]
    $register setPlacementStatus FIRM
    lset cursor $best_row [expr {$best_x + $cell_width}]
  }
  puts [format "%s: %d capture registers in %d rows" [$macro getName] [llength $wanted] $rows]
}
