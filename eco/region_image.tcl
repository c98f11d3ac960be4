read_db $::env(ECO_ODB)

# the ECO's cells, highlighted over the routed layout around each group
set block [ord::get_db_block]
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START)
set names [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set names [$inst getName] 1
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $names [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    lappend added $inst
    select -type Inst -name "^[regsub -all {[][\\$.*+?(){}|^]} [$inst getName] {\\&}]\$" -highlight 0
  }
}
puts "region picture: [llength $added] cells highlighted"

# one picture for each cluster of new cells, 40 um around it
set margin [ord::microns_to_dbu 40]
set clusters {}
foreach inst $added {
  set box [$inst getBBox]
  set joined 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] x0 y0 x1 y1
    if {[$box xMax] > $x0 - $margin && [$box xMin] < $x1 + $margin && [$box yMax] > $y0 - $margin && [$box yMin] < $y1 + $margin} {
      lset clusters $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clusters [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set index 0
foreach cluster $clusters {
  lassign $cluster x0 y0 x1 y1
  set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    {ord::dbu_to_microns $value}]
  set path [file rootname $::env(PICTURE)]_$index.png
  save_image -area $area -resolution 0.1 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    $path
  puts "region picture $path: $area um"
  incr index
}
