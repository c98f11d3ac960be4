# the clock pin of spare_0_flop taken off its tie cell
# odb refuses to rewire a dont_touch cell or net, so the marks are lifted for the edit and set again.
set spare [[ord::get_db_block] findInst spare_0_flop]
set tie_net [[$spare findITerm CLK] getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
[$spare findITerm CLK] disconnect
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
