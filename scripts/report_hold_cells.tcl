# delay cells ahead of the report registers
# Follows the D and RESET_B pin of each register of the divided report clock back through buffers and delay cells
# (sg13g2_dlygate*) and counts the delay cells, each pin's own and the distinct ones, for the run records.
read_db $::env(COUNT_ODB)
set block [ord::get_db_block]

proc chain_cells {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $cells
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dlygate* $master]} {
      lappend cells [$inst getName]
    } elseif {![string match sg13g2_buf_* $master]} {
      return $cells
    }
    set iterm [$inst findITerm A]
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core/u_rpt_tx/(data_q\\?\[\d\\?\]|valid_q)\$} [$inst getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 9} {
  error "found [llength $registers] report registers, expected 9"
}
set total 0
set distinct [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set counts {}
  foreach pin {D RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    set cells [chain_cells $iterm]
    lappend counts $pin [llength $cells]
    incr total [llength $cells]
    foreach cell $cells {
      dict set distinct $cell 1
    }
  }
  puts [format "report hold cells %-40s D %d RESET_B %d" [$inst getName] [dict get $counts D] [dict get $counts RESET_B]]
}
puts "report hold cells: $total on the pins, [dict size $distinct] distinct"
