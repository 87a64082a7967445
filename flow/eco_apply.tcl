source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LLE_FLOW)/setup.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [lle_block]

# SWAPS FROM THE ECO LIST
# Each cell takes the flavour that flow/eco.tcl chose. Outline and pin shapes must match the old
# master, so the routed wires stand as they are.
proc same_layout {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set twin [$other findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set twin_box [$twin getBBox]
    if {[$box xMin] != [$twin_box xMin] || [$box yMin] != [$twin_box yMin] ||
        [$box xMax] != [$twin_box xMax] || [$box yMax] != [$twin_box yMax]} {
      return 0
    }
  }
  return 1
}

set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set swaps [split [string trim [read $stream]] "\n"]
close $stream

set applied 0
foreach swap $swaps {
  if {$swap eq ""} continue
  lassign $swap name old new
  set instance [$block findInst $name]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne $old} {
    utl::error FLW 945 "ECO list names $name as $old, which the routed database does not hold"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || ![same_layout [$instance getMaster] $master]} {
    utl::error FLW 944 "$new differs in layout from $old at $name"
  }
  $instance swapMaster $master
  incr applied
}

write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO done: $applied cells swapped"
