source $::env(LLE_FLOW)/setup.tcl

# OUTLINE
# The outline is fixed in config.mk; report how full it starts.
lassign [lle_core] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set cell_area 0.0
set macro_area 0.0
foreach instance [[lle_block] getInsts] {
  set master [$instance getMaster]
  set area [expr {[lle_microns [$master getWidth]] * [lle_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
