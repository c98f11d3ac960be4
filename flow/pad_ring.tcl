set pad_depth 180.0
set pad_width 80.0
set ring_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
set row_start [expr {$ring_offset + $pad_depth}]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Spreads pads evenly over one stretch of a side, from its low end (south or west) upwards.
proc place_pad_group {row start end pads {width 80.0}} {
  set pitch [expr {($end - $start) / [llength $pads]}]
  set index 0
  foreach name $pads {
    set inst [[ord::get_db_block] findInst u_pad_$name]
    if {$inst eq "NULL"} {
      error "pad u_pad_$name is not in the netlist"
    }
    set location [expr {$start + $pitch * ($index + 0.5) - $width / 2}]
    place_pad -row $row -location [expr {round($location)}] u_pad_$name
    incr index
  }
}

# west: core pair at the correlator, then the sample bus with its clock in the middle
set west_pads {vdd_west vss_west}
foreach bit {0 1 2 3 4 5 6 7} { lappend west_pads smp_q_$bit }
lappend west_pads smp_valid smp_clk
foreach bit {0 1 2 3 4 5 6 7} { lappend west_pads smp_i_$bit }
lappend west_pads iovdd_west iovss_west
# Packed from the south corner at 85 um, so that the sample group is centred where the correlator meets the macro stack.
# A compact die has no room to spare on the west side, so its pads spread over the whole row.
if {[info exists ::env(PAD_WEST_SPREAD)] && $::env(PAD_WEST_SPREAD)} {
  place_pad_group IO_WEST $row_start [expr {$die_height - $row_start}] $west_pads
} else {
  place_pad_group IO_WEST $row_start [expr {$row_start + 85.0 * [llength $west_pads]}] $west_pads
}

# east: core and i/o pairs low, report bus above with its clock in the middle
set east_pads {vdd_east vss_east iovdd_east iovss_east rpt_data_0 rpt_data_1 rpt_data_2 rpt_data_3 rpt_valid}
lappend east_pads rpt_clk rpt_data_4 rpt_data_5 rpt_data_6 rpt_data_7
place_pad_group IO_EAST $row_start [expr {$die_height - $row_start}] $east_pads

# north: control pins west, spi east above the registers
set north_pads {vdd_north_0 vss_north_0 rst_n test_mode scan_en iovdd_north iovss_north vdd_north_1 vss_north_1}
lappend north_pads irq spi_cs_n spi_sck spi_mosi spi_miso
place_pad_group IO_NORTH $row_start [expr {$die_width - $row_start}] $north_pads

# south: both core pairs in the western half, the clock in the east corner slot
set middle [expr {$die_width / 2}]
set clock_slot [expr {$die_width - $row_start - $pad_width}]
place_pad_group IO_SOUTH $row_start $middle {vdd_south_0 vss_south_0 vdd_south_1 vss_south_1}
place_pad_group IO_SOUTH $middle $clock_slot {iovdd_south iovss_south}
place_pad -row IO_SOUTH -location $clock_slot u_pad_clk

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# port shapes on the bond pads
# place_bondpad draws signal ports on TopMetal2, which is above the signal layers, so each is redrawn on Metal5 over its bond pad.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set bond ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(IO_BONDPAD_NAME)} {
      set bond [$iterm getInst]
    }
  }
  if {$bond eq ""} {
    error "port [$bterm getName] has no bond pad"
  }
  set box [$bond getBBox]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
}
