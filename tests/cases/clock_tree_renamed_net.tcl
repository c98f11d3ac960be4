# the clock root's output net renamed after extraction, so that the SPEF names a net that the layout no longer has
set block [ord::get_db_block]
set root [$block findInst clock_root]
if {$root eq "NULL"} {
  error "no clock_root in the layout"
}
set net [[$root findITerm X] getNet]
if {![$net rename case_renamed_net]} {
  error "[$net getName] could not be renamed"
}
