# die 100 um wider than the compact outline allows
set block [ord::get_db_block]
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [expr {[$die xMax] + 100 * [$block getDbUnitsPerMicron]}] [$die yMax]
$block setDieArea $grown
