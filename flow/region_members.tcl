# cells that placement repair added inside the correlator units join its region before legalization
set group [[ord::get_db_block] findGroup correlator]
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getGroup] eq "NULL" && [regexp {^u_core/(u_corr|u_energy|u_cfar)/} [$inst getName]]} {
    $group addInst $inst
    incr joined
  }
}
puts "correlator region: $joined new cells"

# capture registers, held at the macro pins through global placement, are legalized with the rest
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match CORE* [[$inst getMaster] getType]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "capture registers released: $released"
