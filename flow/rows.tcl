# Rows stop 2 um short of every macro. A row that abuts an SRAM edge puts well, implant and Metal1 rail shapes
# against the SRAM's own, which breaks the NWell, pSD and Metal1 spacing rules and shorts the rail to its inner Metal1.
# The MX pin edges end 2.18 um short of the next row, so those rows stay.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# spare cells for metal-only changes
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) == 1} {
  source [file join [file dirname [info script]] spares.tcl]
}
