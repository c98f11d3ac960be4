# The correlator and capture regions have done their work in placement. The detailed placer keeps every cell outside
# a group out of its region, and the scan, clock and repair cells from here on join no group, so the regions go.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
