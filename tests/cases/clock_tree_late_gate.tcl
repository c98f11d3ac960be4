# the registers of the first clock gate moved behind four delay cells, so that they arrive after the insertion limit
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate in the layout"
}
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set output [$gate findITerm GCLK]
set load [$output getNet]
lassign [$gate getLocation] x y

set previous [odb::dbNet_create $block case_gate_net_head]
$output disconnect
$output connect $previous
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [odb::dbInst_create $block $delay_master case_gate_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $cell setSourceType DIST
  [$cell findITerm A] connect $previous
  if {$stage == 3} {
    set previous $load
  } else {
    set previous [odb::dbNet_create $block case_gate_net_$stage]
  }
  [$cell findITerm X] connect $previous
}
