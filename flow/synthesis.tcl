source $::env(LLE_FLOW)/setup.tcl

# CELL COUNT
# Logic cells exclude macros; the count is read before the scan swap and the tree.
set logic_cells 0
set macros 0
set logic_area 0.0
foreach instance [[lle_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + [lle_microns [$master getWidth]] * [lle_microns [$master getHeight]]}]
}
puts [format "Synthesis: %d logic cells, %d macros, %d instances, logic area %.1f um2" \
  $logic_cells $macros [expr {$logic_cells + $macros}] $logic_area]
