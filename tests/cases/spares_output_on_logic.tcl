# the output of spare_0_nand_0 joined to the data input net of a working register, as a metal change that used it
# would leave it without renaming it
# odb refuses to rewire a dont_touch cell, so the mark is lifted for the edit and set again.
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set register $inst
    break
  }
}
set spare [$block findInst spare_0_nand_0]
$spare setDoNotTouch 0
[$spare findITerm Y] connect [[$register findITerm D] getNet]
$spare setDoNotTouch 1
