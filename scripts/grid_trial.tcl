# grid trial on a placed, tree or final database
# The core grid is built again from flow/pdn.tcl with the pitches of PDN_PITCH_VERTICAL and PDN_PITCH_HORIZONTAL (unset:
# 75.6 um), unless TRIAL_KEEP_GRID is set, and the solver writes each supply net's segment currents and node voltages
# to TRIAL_OUT for scripts/check_current_density.py, with the database written to TRIAL_OUT/grid.odb. The solver is fed
# at the supply pads' bond openings and takes the technology LEF's resistances (TRIAL_LEF). Each instance's power comes
# from TRIAL_POWER, a sign-off power/instances.tsv of a final layout of the same netlist (instances that it does not
# name draw nothing, and pads are left out), or, without it, from the timer at the typical corner with every data net
# at TRIAL_ACTIVITY, which is only a rough guide. Kept grid and sign-off's instance power on a final layout give the
# worst current and drop of that layout's sign-off; a placed or tree database has other places, so there only the
# ratio between two grids is read.
# With TRIAL_POWER the timer is not loaded at all, since the solver would take its estimate for some instances.
set given_power [expr {[info exists ::env(TRIAL_POWER)] && $::env(TRIAL_POWER) ne ""}]
if {!$given_power} {
  foreach library $::env(TRIAL_LIBS) {
    read_liberty $library
  }
}
read_db $::env(TRIAL_ODB)
if {!$given_power} {
  read_sdc $::env(TRIAL_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set_power_activity -global -activity $::env(TRIAL_ACTIVITY)
}

set block [ord::get_db_block]
# The net's block pins that touch a pad outside the core ring are the pads' bond openings: they are the feeds, as the
# pads feed the chip.
set pads {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    lappend pads [$inst getBBox]
  }
}
set core [$block getCoreArea]
set margin [expr {40 * [$block getDbUnitsPerMicron]}]
set ring [odb::Rect]
$ring init [expr {[$core xMin] - $margin}] [expr {[$core yMin] - $margin}] [expr {[$core xMax] + $margin}] [expr {[$core yMax] + $margin}]
set feeds [dict create]
foreach name {VDD VSS} {
  dict set feeds $name {}
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach pad $pads {
          if {[$box xMin] <= [$pad xMax] && [$pad xMin] <= [$box xMax] && [$box yMin] <= [$pad yMax] && [$pad yMin] <= [$box yMax]
              && ([$box xMax] < [$ring xMin] || [$box xMin] > [$ring xMax] || [$box yMax] < [$ring yMin] || [$box yMin] > [$ring yMax])} {
            dict lappend feeds $name [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
          }
        }
      }
    }
  }
  if {[llength [dict get $feeds $name]] == 0} {
    error "trial: $name has no block pin on a pad"
  }
}
if {![info exists ::env(TRIAL_KEEP_GRID)]} {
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
# The grid is built with the standard cells unplaced, as the flow builds it before placement, and is not trimmed
# against signal wires, so that a routed database takes the grid that the flow would have built under it.
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match PAD* [$master getType]] && [$inst getPlacementStatus] ne "NONE"} {
    lappend unplaced [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus NONE
  }
}
pdngen -reset
source $::env(PDN_TCL)
pdngen -skip_trim
foreach entry $unplaced {
  lassign $entry inst status location
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
puts "trial: grid built with [llength $unplaced] cells unplaced"
}

if {$given_power} {
  set stream [open $::env(TRIAL_POWER)]
  set header [split [gets $stream] "\t"]
  set name_column [lsearch -exact $header instance]
  set total_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $total_column < 0} {
    error "trial: $::env(TRIAL_POWER) has no instance and total_w columns"
  }
  set given [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    dict set given [string map {\\ {}} [lindex $fields $name_column]] [lindex $fields $total_column]
  }
  close $stream
  set named 0
  set sum 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power 0.0
    if {[dict exists $given $name] && ![string match PAD* [[$inst getMaster] getType]]} {
      set power [dict get $given $name]
      incr named
    }
    set sum [expr {$sum + $power}]
    psm::set_inst_power $inst [sta::cmd_scene] $power
  }
  puts [format "trial: %d of %d instances take power from %s, %.3f mW in all" $named [llength [$block getInsts]] \
    $::env(TRIAL_POWER) [expr {1e3 * $sum}]]
}
if {[info exists ::env(TRIAL_VOLTS)] && $::env(TRIAL_VOLTS) ne ""} {
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage $::env(TRIAL_VOLTS)
    } elseif {[$other getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0.0
    }
  }
}

# resistances of the technology LEF, which the flow's layer settings overwrote in the database
set stream [open $::env(TRIAL_LEF)]
set layer ""
set kit_layers 0
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2 && $layer eq ""} {
    set layer [lindex $words 1]
  } elseif {$layer ne "" && [lindex $words 0] eq "RESISTANCE"} {
    set value [expr {[lindex $words 1] eq "RPERSQ" ? [lindex $words 2] : [lindex $words 1]}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL"} {
      $tech_layer setResistance $value
      incr kit_layers
    }
  } elseif {$layer ne "" && [lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
    set layer ""
  }
}
close $stream
if {$kit_layers == 0} {
  error "trial: no layer resistance in $::env(TRIAL_LEF)"
}
puts "trial: $kit_layers layers take the resistance of $::env(TRIAL_LEF)"

file mkdir $::env(TRIAL_OUT)
write_db $::env(TRIAL_OUT)/grid.odb

# The solver feeds a net over its block pins. The other pins become plain wires, and the pad pins found above become
# the only feeds.
set tech [ord::get_db_tech]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net trial_feed]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach feed [dict get $feeds $name] {
    odb::dbSBox_create $wire {*}$feed STRIPE
    odb::dbBox_create $bpin {*}$feed
  }
  $bpin setPlacementStatus FIRM
  puts "trial: $name fed at [llength [dict get $feeds $name]] pad pins"
}
foreach name {VDD VSS} {
  analyze_power_grid -net $name -enable_em -em_outfile $::env(TRIAL_OUT)/$name.current.csv \
    -voltage_file $::env(TRIAL_OUT)/$name.voltage.csv
}
if {!$given_power} {
  report_power
}
