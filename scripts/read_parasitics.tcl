# Reads a SPEF into the loaded design and returns how many names were escaped for it.
# The timer looks a SPEF name up through the module instances along its slashes. The flow names each clock gate copy
# and delay buffer after its gate, slashes and all, but creates it in the top module, so where that path names no
# module instance (gen_count_8__u_count_gate, where the instance is gen_count[8].u_count_gate) the net and its pins
# are not found (STA-1650, STA-1648) and keep no parasitics. The slashes of such names are escaped while the file is
# read, which the timer then finds as one top-level name, and the names are restored after.
proc read_parasitics {spef} {
  set block [ord::get_db_block]
  set scopes [dict create]
  foreach modinst [$block getModInsts] {
    dict set scopes [$modinst getHierarchicalName] 1
  }

  set escaped {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    set slashes [regexp -all -inline -indices {[^\\]/} $name]
    if {[llength $slashes] == 0} {
      continue
    }
    set scope [string range $name 0 [lindex $slashes end 0]]
    if {[dict exists $scopes $scope]} {
      continue
    }
    if {![$object rename [regsub -all {([^\\])/} $name {\1\\/}]]} {
      error "$name could not be renamed for reading $spef"
    }
    lappend escaped $object $name
  }

  read_spef $spef

  foreach {object name} $escaped {
    if {![$object rename $name]} {
      error "$name could not be restored after reading $spef"
    }
  }
  return [expr {[llength $escaped] / 2}]
}
