set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

# correlator region
# The delay line, adder trees, energy and CFAR are kept in the south-west corner, between the sample pads and the
# core clock's trunk along the south edge. The region is a guide: other cells may share it.
set sites 1355
set rows 212
if {[info exists ::env(CORRELATOR_SITES)]} {
  set sites $::env(CORRELATOR_SITES)
  set rows $::env(CORRELATOR_ROWS)
}
set width [expr {$sites * [$site getWidth]}]
set height [expr {$rows * [$site getHeight]}]
set region [odb::dbRegion_create $block correlator]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]
set group [odb::dbGroup_create $region correlator]

set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core/(u_corr|u_energy|u_cfar)/} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "correlator region %.2f x %.2f um, %d cells" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $members]
source [file join [file dirname [info script]] capture_place.tcl]
