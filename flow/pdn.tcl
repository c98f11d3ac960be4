# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from the pad ring
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
# The ring's two TopMetal2 sides are 10 um lines that run the core's width side by side, so they stand 5.0 um apart, the
# kit's space beside a line wider than 5.0 um over a run of more than 50 um (TM2.bR). TopMetal1 has no such rule.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Release 2.0 keeps 75.6 um both ways. Releases 1.1 and 3.0 set vertical pitches that end their straps 13.6 um from both
# core edges (PDN_PITCH_VERTICAL and PDN_PITCH_HORIZONTAL, flow/config.mk).
set vertical_pitch 75.6
set horizontal_pitch 75.6
if {[info exists ::env(PDN_PITCH_VERTICAL)]} {
  set vertical_pitch $::env(PDN_PITCH_VERTICAL)
  set horizontal_pitch $::env(PDN_PITCH_HORIZONTAL)
}
# PDN_WIDTH_VERTICAL is read by grid trials (make grid-trial); no release sets it.
set vertical_width 2.2
if {[info exists ::env(PDN_WIDTH_VERTICAL)]} {
  set vertical_width $::env(PDN_WIDTH_VERTICAL)
}
add_pdn_stripe -grid core -layer TopMetal1 -width $vertical_width -pitch $vertical_pitch -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $horizontal_pitch -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grid
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) stand upright on Metal4, so Metal5 stripes cross them and carry them up to TopMetal1.
set srams [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# spare cells, kept once their supplies are connected
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) == 1} {
  source [file join [file dirname [info script]] spares_keep.tcl]
}
