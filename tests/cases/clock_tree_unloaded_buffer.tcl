# a buffer on the clock root's output net that drives nothing
set block [ord::get_db_block]
set root [$block findInst clock_root]
if {$root eq "NULL"} {
  error "no clock_root in the layout"
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] case_unloaded_buffer]
lassign [$root getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect [[$root findITerm X] getNet]
[$buffer findITerm X] connect [odb::dbNet_create $block case_unloaded_net]
