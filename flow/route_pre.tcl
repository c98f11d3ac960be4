# macro antenna diodes
# The SRAM LEF has no antenna values, so check_antennas cannot see the wires that end on its inputs or start at its
# outputs. A diode goes beside every connected input of each macro and beside every gate input that a macro drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net x y} {
  set name macro_diode_$::macro_diodes
  set diode [odb::dbInst_create [ord::get_db_block] $::macro_diode_master $name]
  # the SRAM read data nets are dont_touch, which odb also holds against a diode
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::macro_diodes
}
set ::macro_diode_master $diode_master
set ::macro_diodes 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "macro antenna diodes: $::macro_diodes"

detailed_placement
check_placement
global_connect

# layer capacity for routing
# At the placement's adjustments the shist channel overflows on Metal3 and Metal5 (60 gcells), at low usage elsewhere,
# so routing takes more of each layer.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# Metal5 wire estimate
# The platform's Metal5 capacitance (0.086 fF/um) is half of what extraction gives on the long Metal5 wires between
# the channels (0.25 pF on 1,190 um), so repair at global route missed paths by up to 1.7 ns. It is raised to the
# lower layers' figure for the estimate.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.8E-04
