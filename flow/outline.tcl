source $::env(LLE_ROOT)/flow/setup.tcl
read_db $::env(LLE_SYNTH_DB)

# AREA
# Cells count as their scan twins, since every DFFHQN becomes an SDFH after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach instance [[lle_block] getInsts] {
  set master [$instance getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {[lle_microns [$master getWidth]] * [lle_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is a rectangle with width two thirds of height, and its core, a margin inside it, holds
# cells and macros at 52%: (2h/3 - 2m)(h - 2m) = area / 0.52. Rows are 0.27 um and sites 0.054 um.
set utilization 0.52
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-10.0 * $margin / 3.0}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * (2.0 / 3.0) * $c)) / (4.0 / 3.0)}]
set core_height [expr {round(($die_height - 2 * $margin) / 0.27) * 0.27}]
set core_width [expr {round((2.0 * $die_height / 3.0 - 2 * $margin) / 0.054) * 0.054}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "LLE_DIE_WIDTH = [format %.3f $die_width]"
puts "LLE_DIE_HEIGHT = [format %.3f $die_height]"
