set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_rows [expr {int(round([ord::dbu_to_microns [$core dy]] / $row_height))}]

# Finds the one SRAM whose wrapper instance has the given name.
proc find_sram {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[/.\])${wrapper}\[/.\]u_macro$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# stack from the north edge down
# Every macro starts on a row boundary, which the detailed placer requires. Pins face south at R0 and north at MX.
# A channel of 18 rows lies in front of every pin edge. The row that abuts an R0 pin edge is cut by the row halo, and
# MX pin edges end 2.18 um short of the next row, because a macro is 31.42 rows tall, so every pin edge faces at
# least 17 rows (64.26 um). An even channel keeps every MX macro on an even row, so the row in front of its pins is R0
# with its NWell on the far side. The SRAM's NWell reaches 0.225 um past its pin edge, and an MX row put the cells'
# NWell 1.7 um from it (NW.b1 wants 1.8 um of PWell between wells on different nets).
set stack_x [expr {$core_x + 40.32}]
set macro_rows 32
set channel_rows 18

set row [expr {$core_rows - $channel_rows - $macro_rows}]
place_macro -macro_name [[find_sram u_rfifo] getName] -location [list $stack_x [expr {$core_y + $row * $row_height}]] -orientation MX -exact

# MACRO_WIDE_CHANNEL names an upper macro whose channel takes more rows, an even number (release 3.0's sample
# history channel overflowed at 18).
set wide_channel [dict create]
if {[info exists ::env(MACRO_WIDE_CHANNEL)]} {
  set wide_channel [dict create {*}$::env(MACRO_WIDE_CHANNEL)]
}
foreach {upper lower} {u_cand1 u_cand0 u_shist1 u_shist0 u_chist_odd u_chist_even} {
  set rows $channel_rows
  if {[dict exists $wide_channel $upper]} {
    set rows [dict get $wide_channel $upper]
  }
  set row [expr {$row - $macro_rows}]
  place_macro -macro_name [[find_sram $upper] getName] -location [list $stack_x [expr {$core_y + $row * $row_height}]] -orientation R0 -exact
  set row [expr {$row - $rows - $macro_rows}]
  place_macro -macro_name [[find_sram $lower] getName] -location [list $stack_x [expr {$core_y + $row * $row_height}]] -orientation MX -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts [format "macro %-32s %-3s %s" [$inst getName] [$inst getOrient] [$inst getLocation]]
  }
}
