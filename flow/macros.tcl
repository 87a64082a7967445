source $::env(LLE_FLOW)/setup.tcl

lassign [lle_core] core_left core_bottom core_right core_top

# place_macro puts the pins on the routing tracks, which can move a macro by up to one M4 pitch
# (48 nm); one that then crosses the core's edge steps back inside.
proc put_macro {instance x y orientation} {
  lassign [lle_core] core_left core_bottom core_right core_top
  for {set step 0} {$step < 4} {incr step} {
    $instance setPlacementStatus NONE
    place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation
    set box [$instance getBBox]
    set dx 0.0
    set dy 0.0
    if {[lle_microns [$box xMax]] > $core_right} { set dx -0.048 }
    if {[lle_microns [$box xMin]] < $core_left} { set dx 0.048 }
    if {[lle_microns [$box yMax]] > $core_top} { set dy -0.048 }
    if {[lle_microns [$box yMin]] < $core_bottom} { set dy 0.048 }
    if {$dx == 0.0 && $dy == 0.0} break
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  $instance setPlacementStatus FIRM
}

# LANE STRIP
# Each lane's two register files stand stacked at the middle of its band, flush with the west
# edge, pins facing east (MY) towards the read side and the Gray synchronizers. Bits 45:0 are north.
for {set lane 0} {$lane < 4} {incr lane} {
  set middle [lle_band_middle $lane]
  put_macro [lle_instance u_eb$lane.u_bank0.u_macro] $core_left $middle MY
  put_macro [lle_instance u_eb$lane.u_bank1.u_macro] $core_left [expr {$middle - $::lle_regfile_height}] MY
}

# REPLAY BANKS
# Split by bit: every bank's bits 127:0 macro against the north edge, bits 255:128 against the
# south edge. Along each edge the banks alternate MY and R0, so that each pair faces one channel
# for its read data, the bank select and hold buffers, and the pairs stand back to back.
set lane_channel 18.0
set pair_channel 15.0
set replay_left [expr {$core_left + $::lle_regfile_width + $lane_channel}]

# Flat names keep the generate index escaped (g_bank\[0\]).
set banks {}
foreach macro [lle_macros fakeram_256x128] {
  if {![regexp {^u_replay\.g_bank\\?\[(\d+)\\?\]\.u_(low|high)\.u_macro$} [$macro getName] -> bank half]} {
    utl::error FLW 902 "replay macro [$macro getName] does not follow the bank naming"
  }
  dict set banks $bank $half $macro
}
set first [dict get $banks [lindex [dict keys $banks] 0] low]
set replay_width [lle_microns [[$first getMaster] getWidth]]
set replay_height [lle_microns [[$first getMaster] getHeight]]

set x $replay_left
foreach bank [lsort -integer [dict keys $banks]] {
  set orientation [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  put_macro [dict get $banks $bank low] $x [expr {$core_top - $replay_height}] $orientation
  put_macro [dict get $banks $bank high] $x $core_bottom $orientation
  set x [expr {$x + $replay_width + ($orientation eq "MY" ? $pair_channel : 0.0)}]
}
set replay_right $x

# TEMPLATE, CREDIT LOG AND FAULT TABLE
# One column at the east end of the centre band, pins facing west towards the transmit generator,
# with a channel between it and the replay banks and the capture column east of it.
set template_channel 16.0
set template_left [expr {$replay_right + $template_channel}]
set column {u_tx_gen.u_template_low.u_macro u_tx_gen.u_template_high.u_macro u_credit.u_log.u_macro u_fault.u_table.u_macro}

# Abutted, the bit 0 pin wire of each macro broke M4 spacing to the macro below (run first_pass).
# The gap of eight rows leaves no row between the macros' halos.
set column_gap 2.16
set column_height [expr {([llength $column] - 1) * $column_gap}]
foreach name $column {
  set column_height [expr {$column_height + [lle_microns [[[lle_instance $name] getMaster] getHeight]]}]
}
set y [expr {($core_bottom + $core_top + $column_height) / 2.0 + $column_gap}]
foreach name $column {
  set master [[lle_instance $name] getMaster]
  set y [expr {$y - $column_gap - [lle_microns [$master getHeight]]}]
  put_macro [lle_instance $name] $template_left $y R0
  set column_right [expr {$template_left + [lle_microns [$master getWidth]]}]
}

set capture_width [expr {$core_right - $template_left - $replay_width}]
puts "Macro floorplan: replay banks from $replay_left to $replay_right um, template column at $template_left um, capture column [format %.2f $capture_width] um"
if {$capture_width < 5.0} {
  utl::error FLW 903 "the capture column east of the template column is only $capture_width um wide"
}
