# supplies of the spare cells, then dont_touch
# global_connect passes over dont_touch cells, so every supply pin must be on its net before the cells are marked.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  error "spares: SPARE_CELLS is 1 but the database has no spare_ cells"
}

set floating {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set wanted [dict get {POWER VDD GROUND VSS} $type]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating] > 0} {
  error "spares: [llength $floating] supply pins off VDD and VSS: [lrange $floating 0 9]"
}

set nets {}
foreach inst $spares {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $spares] cells and [dict size $nets] tie nets on VDD and VSS, marked dont_touch"
