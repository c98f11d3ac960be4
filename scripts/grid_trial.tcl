# grid trial on a placed or tree database
# The core grid is built again from flow/pdn.tcl with the pitches of PDN_PITCH_VERTICAL and PDN_PITCH_HORIZONTAL (unset:
# the chip's), each instance takes its power at the typical corner with every data net at TRIAL_ACTIVITY and the clocks
# at their own rates, and the solver writes each supply net's segment currents and node voltages to TRIAL_OUT for
# scripts/check_current_density.py, with the grid written to TRIAL_OUT/grid.odb. Activity and wires are estimates, so
# only the ratio between two grids on one database is read from it, never a figure against a bar.
foreach library $::env(TRIAL_LIBS) {
  read_liberty $library
}
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_power_activity -global -activity $::env(TRIAL_ACTIVITY)

set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wires [$net getSWires]
  foreach swire $wires {
    odb::dbSWire_destroy $swire
  }
  # The pins that the grid put on the ring would stand in the way of the ring's new vias.
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
      incr pins
    }
  }
  puts "trial: $name lost [llength $wires] special wires and $pins pins"
}
pdngen -reset
source $::env(PDN_TCL)
pdngen

file mkdir $::env(TRIAL_OUT)
write_db $::env(TRIAL_OUT)/grid.odb
foreach name {VDD VSS} {
  analyze_power_grid -net $name -enable_em -em_outfile $::env(TRIAL_OUT)/$name.current.csv \
    -voltage_file $::env(TRIAL_OUT)/$name.voltage.csv
}
report_power
