# worst functional paths through each cell that the ECO added, at one corner
proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}
foreach path [list $::env(REPORT_ODB) $::env(REPORT_START) $::env(REPORT_SPEF) {*}$::env(REPORT_LIBS)] {
  need_file $path
}

read_db $::env(REPORT_ODB)
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set start [odb::dbDatabase_create]
odb::read_db $start $::env(REPORT_START)
set names [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set names [$inst getName] 1
}

# the database escapes brackets in names, the timer does not
proc plain {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

set delay $::env(REPORT_DELAY)
set worst {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $names [$inst getName]] || [string match FILLER_* [$inst getName]]} {
    continue
  }
  set outputs [get_pins -quiet -of_objects [get_cells [plain [$inst getName]]] -filter "direction == output"]
  if {$outputs eq ""} {
    puts [format "path %-48s %-18s no output" [$inst getName] [[$inst getMaster] getName]]
    continue
  }
  incr count
  set path [lindex [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1] 0]
  # Hold is not timed from spi_clk into core_clk, so a cell that only the SPI holding registers reach has no hold path.
  if {$path eq "" && $delay eq "min"} {
    puts [format "path %-48s %-18s no hold path" [$inst getName] [[$inst getMaster] getName]]
    continue
  }
  if {$path eq ""} {
    puts "FAIL: no timed path through [$inst getName]"
    exit 1
  }
  set slack [expr {[$path slack] * 1e9}]
  puts [format "path %-48s %-18s %7.3f ns to %s" [$inst getName] [[$inst getMaster] getName] $slack [get_full_name [$path pin]]]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $outputs]
  }
}
if {$count == 0} {
  puts "FAIL: no cell was added"
  exit 1
}
puts [format "worst %s slack through the %d new cells: %.3f ns" $delay $count [lindex $worst 0]]
report_checks -path_delay $delay -through [lindex $worst 1] -format full_clock_expanded -fields {slew cap fanout} -digits 3
