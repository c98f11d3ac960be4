# standard-cell count and area of a placed database, pads, macros and fill aside
read_db $::env(SIZE_ODB)

set cells 0
set area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match "sg13g2_sdf*" [$master getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
puts [format "SIZE cells %d area_um2 %.0f scan_flops %d" $cells $area $flops]
