set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set held {}

# report pins
# The forwarded clock leaves through the same pad type as its data, and at the fast corner the data reached the pins
# within 0.1 ns of the clock. One delay cell ahead of each data pad gives hold room out of the 5 ns of setup slack.
# Every delay cell here is marked dont_touch, since setup repair otherwise resizes it to a buffer.
set pads 0
foreach port [concat [lmap bit {0 1 2 3 4 5 6 7} {string cat "rpt_data\[" $bit "\]"}] rpt_valid] {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad_pin [[$iterm getInst] findITerm c2p]
    if {$pad_pin eq "NULL"} {
      continue
    }
    set name report_pad_delay_$pads
    set delay [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$delay findITerm A] connect [$pad_pin getNet]
    $pad_pin disconnect
    $pad_pin connect $output
    [$delay findITerm X] connect $output
    lassign [$pad_pin getAvgXY] found x y
    $delay setLocation [expr {min($x, [[$block getCoreArea] xMax] - 10000)}] $y
    $delay setPlacementStatus PLACED
    lappend held $delay
    incr pads
  }
}
puts "report pins: $pads delay cells"

# Supplies are tied before the cells are marked, since global_connect passes over dont_touch cells.
global_connect
foreach delay $held {
  $delay setDoNotTouch 1
}
