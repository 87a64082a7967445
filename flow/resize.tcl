source $::env(LLE_FLOW)/setup.tcl

# OUTPUT BUFFERS AT THEIR PINS
# Each output's port buffer drives a two-pin net to the pin, so global placement leaves it
# anywhere on the line from its register, up to 61 um from the pin (run release_1_1). The
# hand-off timing models leave out the wire from the last cell to the pin, and came out 7.5 to
# 9 ps early on such outputs. Each port buffer is moved to its pin here, before repair_design
# buffers the longer net in front of it and detailed placement makes the rows legal.
set core [[lle_block] getCoreArea]
set macro_boxes {}
foreach instance [[lle_block] getInsts] {
  if {[[$instance getMaster] isBlock]} { lappend macro_boxes [$instance getBBox] }
}
set moved 0
set farthest 0.0
set inside_macros {}
foreach bterm [[lle_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[$net getFirstOutput] getInst]
  if {![string match output* [$buffer getName]]} continue

  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  lassign [$buffer getLocation] old_x old_y
  set farthest [expr {max($farthest, [lle_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved

  foreach box $macro_boxes {
    if {$x < [$box xMax] && $x + [$master getWidth] > [$box xMin] && \
        $y < [$box yMax] && $y + [$master getHeight] > [$box yMin]} {
      lappend inside_macros [$bterm getName]
    }
  }
}
puts [format "Output buffers moved to their pins: %d, farthest move %.1f um, landing on a macro: %d %s" \
  $moved $farthest [llength $inside_macros] [lrange $inside_macros 0 9]]
if {$moved == 0} {
  utl::error FLW 960 "no output port buffer found"
}

# TEST MODE FANOUT
# The SDC holds test_mode at a constant, and repair_design leaves a constant net alone, so its
# inverters drove 73 loads each with 2.3 ns of slew (run first_pass). The case analysis is taken
# off for this repair only; later stages read the SDC again.
unset_case_analysis [get_ports test_mode]
