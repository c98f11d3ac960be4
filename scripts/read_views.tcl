proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

proc figure {name value} {
  puts "figure $name $value"
}

# Runs one reader in its own session and returns its status, figures, failures and time.
proc run_session {name command} {
  set log [file join $::env(VIEWS_READ_WORK) $name.log]
  set start [clock milliseconds]
  set status [catch {exec {*}$command > $log 2>@1} message]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set figures [dict create]
  set failures {}
  set done 0
  set error ""
  set warnings {}
  set stream [open $log]
  foreach line [split [read $stream] "\n"] {
    if {$error eq "" && [regexp {^\[?(ERROR|Error)} $line]} {
      set error $line
    }
    # The layout sessions read no Liberty, so their masters have none.
    if {[regexp {^\[?(WARNING|Warning)} $line] && ![string match {*ORD-2011*} $line]} {
      lappend warnings $line
    }
    if {[regexp {^figure (\S+) (.*)$} $line -> figure value]} {
      dict set figures $figure $value
    } elseif {[string match "FAIL: *" $line]} {
      lappend failures [string range $line 6 end]
    } elseif {$line eq "read done"} {
      set done 1
    }
  }
  close $stream
  if {$status != 0 && ![llength $failures]} {
    lappend failures "the reader stopped: [expr {$error ne "" ? $error : [lindex [split $message \n] 0]}]"
  } elseif {!$done && ![llength $failures]} {
    lappend failures "the reader did not finish"
  }
  if {[llength $warnings]} {
    lappend failures "[llength $warnings] reader warnings, the first: [lindex $warnings 0]"
  }
  return [dict create figures $figures failures $failures seconds $seconds]
}

if {![info exists ::env(VIEWS_READ)]} {
  set views $::env(VIEWS_DIR)
  set corners $::env(VIEWS_CORNERS)
  set modes $::env(VIEWS_MODES)
  file mkdir $::env(VIEWS_READ_WORK)
  set script [file normalize [info script]]

  # top with the chip's ports, for the Liberty views
  need_file $views/meilen_bd.v
  set stream [open $views/meilen_bd.v]
  set ports {}
  set declarations {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_|endmodule)} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} {
    puts "FAIL: no port declarations in $views/meilen_bd.v"
    exit 1
  }
  set wrapper [file join $::env(VIEWS_READ_WORK) views_top.v]
  set stream [open $wrapper w]
  puts $stream "module views_top ([join $ports {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  meilen_bd u_chip ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  set ::env(VIEWS_WRAPPER) $wrapper

  set sessions [list \
    [list lef openroad -no_init -no_splash -threads 1 -exit $script] \
    [list pg openroad -no_init -no_splash -threads 1 -exit $script]]
  foreach corner $corners {
    lappend sessions [list timing_$corner sta -no_init -no_splash -threads 1 -exit $script]
  }
  foreach mode [lrange $modes 1 end] {
    lappend sessions [list mode_$mode sta -no_init -no_splash -threads 1 -exit $script]
  }
  foreach corner $corners {
    lappend sessions [list model_$corner sta -no_init -no_splash -threads 1 -exit $script]
  }
  lappend sessions [list gds $::env(PYTHON_EXE) [file join [file dirname $script] read_views_gds.py]]
  if {[info exists ::env(VIEWS_ONLY)]} {
    set chosen {}
    foreach session $sessions {
      foreach pattern $::env(VIEWS_ONLY) {
        if {[string match $pattern [lindex $session 0]]} {
          lappend chosen $session
          break
        }
      }
    }
    set sessions $chosen
  }
  if {![llength $sessions]} {
    puts "FAIL: no reader chosen"
    exit 1
  }

  set results [dict create]
  set failed 0
  foreach session $sessions {
    set name [lindex $session 0]
    set ::env(VIEWS_READ) $name
    set result [run_session $name [lrange $session 1 end]]
    dict set results $name $result
    set figures [dict get $result figures]
    puts [format "%-28s %6.1f s  %s" $name [dict get $result seconds] \
      [join [lmap {key value} $figures {string cat $key = $value}] {, }]]
    foreach failure [dict get $result failures] {
      puts "FAIL: $name: $failure"
      incr failed
    }
  }

  # agreement between views
  set fast [lindex $corners end]
  set slow [lindex $corners 0]
  if {[dict exists $results model_$slow figures output_delay_ns] && [dict exists $results model_$fast figures output_delay_ns]} {
    set late [dict get $results model_$slow figures output_delay_ns]
    set early [dict get $results model_$fast figures output_delay_ns]
    if {$early >= $late} {
      puts "FAIL: the $fast model's latest output ($early ns) is not earlier than the $slow model's ($late ns)"
      incr failed
    }
  }
  if {[dict exists $results lef figures width_um] && [dict exists $results gds figures width_um]} {
    foreach side {width_um height_um} {
      set abstract [dict get $results lef figures $side]
      set layout [dict get $results gds figures $side]
      if {abs($abstract - $layout) > 1.0} {
        puts "FAIL: the GDS is $layout um in [lindex [split $side _] 0], the LEF $abstract um"
        incr failed
      }
    }
  }

  if {$failed} {
    puts "VIEWS FAILED ($failed), logs in $::env(VIEWS_READ_WORK)"
    exit 1
  }
  puts "VIEWS READ"
  exit 0
}

set session $::env(VIEWS_READ)
set views $::env(VIEWS_DIR)

proc read_libraries {corner} {
  set libraries $::env(CLOCK_LIBS_$corner)
  if {[llength $libraries] == 0} {
    puts "FAIL: no Liberty for $corner"
    exit 1
  }
  foreach library $libraries {
    need_file $library
    read_liberty $library
  }
}

# worst slack in ns, or none when nothing is timed
proc slack {side} {
  set value [sta::worst_slack_cmd $side]
  if {abs($value) > 1e10} {
    return none
  }
  return [format %.3f [expr {$value * 1e9}]]
}

switch -glob $session {
  lef {
    foreach lef $::env(VIEWS_LEFS) {
      need_file $lef
      read_lef $lef
    }
    need_file $views/meilen_bd.lef
    read_lef $views/meilen_bd.lef
    read_verilog $views/meilen_bd.v
    link_design meilen_bd

    set master [[ord::get_db] findMaster meilen_bd]
    if {$master eq "NULL"} {
      puts "FAIL: the abstract holds no macro meilen_bd"
      exit 1
    }
    figure width_um [ord::dbu_to_microns [$master getWidth]]
    figure height_um [ord::dbu_to_microns [$master getHeight]]
    set bond [[ord::get_db] findMaster $::env(VIEWS_BONDPAD)]
    set bond_size [$bond getWidth]

    # pins against the netlist's ports
    set block [ord::get_db_block]
    figure instances [llength [$block getInsts]]
    set ports [dict create]
    foreach bterm [$block getBTerms] {
      dict set ports [$bterm getName] [$bterm getIoType]
    }
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set bonds 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getDX] == $bond_size && [$box getDY] == $bond_size} {
            incr bonds
          }
        }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "$name:$bonds"
        if {$bonds == 0} {
          puts "FAIL: supply pin $name has no bond pad"
        }
        continue
      }
      incr signals
      if {![dict exists $ports $name]} {
        puts "FAIL: pin $name is not a port of the netlist"
      } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
        puts "FAIL: pin $name is [$mterm getIoType] in the abstract and [dict get $ports $name] in the netlist"
      }
      if {$bonds != 1} {
        puts "FAIL: pin $name has $bonds bond pad shapes, not one"
      }
      dict unset ports $name
    }
    foreach name [dict keys $ports] {
      puts "FAIL: port $name has no pin in the abstract"
    }
    figure signal_pins $signals
    figure supply_bonds [join $supplies /]
    if {[llength $supplies] == 0} {
      puts "FAIL: the abstract has no supply pins"
    }

    # obstructions on every routing layer
    set blocked [dict create]
    foreach box [$master getObstructions] {
      dict set blocked [[$box getTechLayer] getName] 1
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && ![dict exists $blocked [$layer getName]]} {
        puts "FAIL: the abstract has no obstruction on [$layer getName]"
      }
    }
    figure obstructed_layers [dict size $blocked]
  }
  pg {
    foreach lef $::env(VIEWS_LEFS) {
      need_file $lef
      read_lef $lef
    }
    need_file $views/meilen_bd_pg.v
    read_verilog $views/meilen_bd_pg.v
    link_design meilen_bd

    set block [ord::get_db_block]
    figure instances [llength [$block getInsts]]
    foreach supply {VDD VSS IOVDD IOVSS} {
      if {[$block findBTerm $supply] eq "NULL"} {
        puts "FAIL: the netlist has no port $supply"
      }
    }
    set loose 0
    set tied [dict create]
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          if {[incr loose] <= 5} {
            puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
          }
        } else {
          dict incr tied [$net getName]
        }
      }
    }
    figure supply_pins [join [lmap {net count} $tied {string cat $net : $count}] /]
    if {$loose > 5} {
      puts "FAIL: [expr {$loose - 5}] more supply pins on no net"
    }
  }
  timing_* -
  mode_* {
    if {[string match timing_* $session]} {
      set corner [string range $session 7 end]
      set mode [lindex $::env(VIEWS_MODES) 0]
    } else {
      set corner [lindex $::env(VIEWS_CORNERS) 0]
      set mode [string range $session 5 end]
    }
    read_libraries $corner
    need_file $views/meilen_bd.v
    read_verilog $views/meilen_bd.v
    link_design meilen_bd
    # parasitics with the divider that the file gives
    set spef $views/meilen_bd_$corner.spef
    need_file $spef
    set stream [open $spef]
    set divider ""
    while {$divider eq "" && [gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $stream
    if {$divider eq ""} {
      puts "FAIL: $spef has no divider"
      exit 1
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    need_file $views/meilen_bd_$mode.sdc
    read_sdc $views/meilen_bd_$mode.sdc
    report_checks -path_delay min_max -digits 3
    figure setup_ns [slack max]
    figure hold_ns [slack min]

    # Drivers without parasitics are allowed where nothing is driven or the net is a port's bond pad wire, which the
    # extraction leaves out as a special net.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      puts $annotation
      puts "FAIL: unparsed parasitic annotation report"
      exit 1
    }
    set counts [dict create open 0 port 0 other 0]
    set section ""
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "whole" : "partial"}]
        continue
      }
      if {$section ne "whole" || ![regexp {^\s+(\S+)$} $line -> name]} {
        continue
      }
      set pin [sta::find_pin $name]
      set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
      if {$pin ne "NULL" && [$pin is_top_level_port]} {
        dict incr counts port
      } elseif {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        if {$net ne "NULL" && [llength [get_ports -quiet -of_objects $net]]} {
          dict incr counts port
        } else {
          dict incr counts open
        }
      } else {
        dict incr counts other
        puts "unannotated: $name drives [get_full_name $net]"
      }
    }
    figure unannotated [join [lmap {kind count} $counts {string cat $kind : $count}] /]
    figure partial $partial
    if {[dict get $counts other] > $::env(VIEWS_UNANNOTATED)} {
      puts "FAIL: [dict get $counts other] loaded drivers have no parasitics, over $::env(VIEWS_UNANNOTATED)"
    }
    if {$partial > 0} {
      puts "FAIL: $partial drivers have part of their net's parasitics"
    }
  }
  model_* {
    set corner [string range $session 6 end]
    set library $views/meilen_bd_$corner.lib
    need_file $library
    read_liberty $library
    set cell [lindex [get_lib_cells -quiet meilen_bd_$corner/meilen_bd] 0]
    if {$cell eq ""} {
      puts "FAIL: $library holds no cell meilen_bd_$corner/meilen_bd"
      exit 1
    }
    read_verilog $::env(VIEWS_WRAPPER)
    link_design views_top
    set stream [open $views/meilen_bd_[lindex $::env(VIEWS_MODES) 0].sdc]
    set constraints [split [read $stream] "\n"]
    close $stream

    # an arc from an input pin to every output, and a check on every input that the mode delays
    set inputs [dict create]
    set outputs [dict create]
    foreach arcs [$cell timing_arc_sets] {
      set from [sta::TimingArcSet_from $arcs]
      set to [[sta::TimingArcSet_to $arcs] name]
      set role [sta::TimingArcSet_role $arcs]
      if {$from eq "NULL"} {
        continue
      }
      if {$role in {setup hold}} {
        dict set inputs $to 1
      } elseif {[$from name] ne $to} {
        dict set outputs $to [$from name]
      }
    }
    set delayed {}
    foreach line $constraints {
      if {[regexp {^set_input_delay .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
        lappend delayed $port
      }
    }
    foreach port [lsort -unique $delayed] {
      if {![dict exists $inputs $port]} {
        puts "FAIL: input $port has no setup or hold check in the model"
      }
    }
    foreach port [get_ports -quiet *] {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "output" && ![dict exists $outputs $name]} {
        puts "FAIL: output $name has no arc in the model"
      }
    }
    figure checked_inputs [dict size $inputs]
    figure outputs_with_arcs [dict size $outputs]

    # latest output, with the clocks and board load of the mode's SDC
    foreach line $constraints {
      if {[string match "create_clock *" $line] || [string match "set_load *" $line]} {
        eval $line
      }
    }
    sta::worst_slack_cmd max
    set latest ""
    foreach port [all_outputs] {
      set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
          set arrival [expr {[[$paths next] arrival] * 1e9}]
          if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
          }
        }
        $paths finish
      }
    }
    if {$latest eq ""} {
      puts "FAIL: no clock reaches an output through the model"
    } else {
      figure output_delay_ns [format %.3f $latest]
    }
  }
  default {
    puts "FAIL: unknown session $session"
    exit 1
  }
}
puts "read done"
