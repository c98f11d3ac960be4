set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

proc load_corner {corner sdc} {
  set libraries $::env(CLOCK_LIBS_$corner)
  if {[llength $libraries] == 0} {
    puts "FAIL: no Liberty for $corner"
    exit 1
  }
  foreach library $libraries {
    need_file $library
    read_liberty $library
  }
  read_db $::env(VIEWS_ODB)
  need_file $::env(VIEWS_SPEF)
  read_spef $::env(VIEWS_SPEF)
  need_file $sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

need_file $::env(VIEWS_ODB)
file mkdir [file dirname $out]

switch $step {
  layout {
    read_db $::env(VIEWS_ODB)

    # The chip is the top level, so the abstract claims every layer that the layout uses over the whole area.
    write_abstract_lef -bloat_occupied_layers $out.lef

    # fill, pad fill, corners and bond pads only in the netlist with supplies
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out.v
    write_verilog -include_pwr_gnd ${out}_pg.v
  }
  timing {
    set corner $::env(VIEWS_CORNER)
    load_corner $corner $::env(VIEWS_SDC)
    write_timing_model -library_name meilen_bd_$corner -cell_name meilen_bd $out.model
    set stream [open $out.model]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    file delete $out.model

    # report port
    # The model writer relates an output only to a clock whose source is an input pin. The report pins, launched by
    # the divided clock, come out with no arc, and rpt_clk with arcs from itself. Their arcs are measured here from
    # the clk pin instead, with the derates off as the writer has them, over a load axis of their own.
    set outputs [dict create]
    set name ""
    foreach line $lines {
      if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
        dict set outputs $name 0
      } elseif {[regexp {^    \S} $line]} {
        set name ""
      } elseif {$name ne "" && [regexp {direction : (\w+);} $line -> direction] && $direction ne "output"} {
        dict unset outputs $name
        set name ""
      } elseif {$name ne "" && [regexp {related_pin : "([^"]+)"} $line -> from] && $from ne $name} {
        dict set outputs $name 1
      }
    }
    set orphans [dict keys [dict filter $outputs value 0]]
    puts "outputs measured from clk: $orphans"

    set loads {1 2 5 10 20 30}
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set tables [dict create]
    foreach load $loads {
      set_load $load [get_ports $orphans]
      # The arrival at a generated clock's own pin is kept over a load change until the delays are dropped.
      sta::delays_invalid
      sta::worst_slack_cmd max
      foreach port $orphans {
        set pin [sta::find_pin $port]
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
          set delay ""
          set paths [$vertex path_iterator $edge max]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
              continue
            }
            # Both edges of the divided clock follow a rising edge of clk.
            if {![[sta::find_clock $clock] is_generated]} {
              puts "FAIL: $port is launched by $clock, which is not generated from clk"
              exit 1
            }
            set start [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set value [expr {([$path arrival] - $start) * 1e9}]
            if {$delay eq "" || $value > $delay} {
              set delay $value
            }
          }
          $paths finish
          if {$delay eq ""} {
            puts "FAIL: no $edge path reaches $port"
            exit 1
          }
          dict lappend tables "$port $edge delay" [format %.5f $delay]
          dict lappend tables "$port $edge slew" [format %.5f [get_property $pin slew_max_$edge]]
        }
      }
    }

    # model with the measured arcs
    set index "index_1(\"[join $loads {, }]\");"
    set stream [open $out w]
    set name ""
    foreach line $lines {
      if {[string match {  cell (*} $line]} {
        puts $stream "  lu_table_template(report_load) {\n    variable_1 : total_output_net_capacitance;\n    $index\n  }"
      }
      if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin_name] && $pin_name in $orphans} {
        set name $pin_name
      }
      if {$name eq ""} {
        puts $stream $line
        continue
      }
      if {$line eq "    \}"} {
        puts $stream "      timing() {\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
        foreach {group edge kind} {cell_rise rise delay rise_transition rise slew cell_fall fall delay fall_transition fall slew} {
          puts $stream "        $group\(report_load) {\n          $index"
          puts $stream "          values(\"[join [dict get $tables "$name $edge $kind"] ,]\");\n        }"
        }
        puts $stream "      }\n    \}"
        set name ""
      } elseif {![string match {      timing() \{} $line] && ![string match {        *} $line] && $line ne "      \}"} {
        puts $stream $line
      }
    }
    close $stream
  }
  sdc {
    load_corner $::env(VIEWS_CORNER) $::env(VIEWS_SDC)
    write_sdc -no_timestamp $out
  }
  default {
    puts "FAIL: unknown step $step"
    exit 1
  }
}
puts "views $step done"
