source $::env(LLE_FLOW)/setup.tcl

lassign [lle_die] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins of one edge, spread evenly from low to high (die coordinates) in list order, each centred
# on a routing track: M4 for the west and east edges, M5 for the north and south edges. Both
# layers have a 48 nm pitch with the first track 12 nm in.
proc spread_pins {edge low high pins} {
  lassign [lle_die] die_left die_bottom die_right die_top
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set index 0
  foreach pin $pins {
    set position [expr {$low + ($index + 0.5) * $step}]
    set position [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set location [list $die_left $position]; set size {0.084 0.024} }
      east  { set location [list $die_right $position]; set size {0.084 0.024} }
      south { set location [list $position $die_bottom]; set size {0.024 0.084} }
      north { set location [list $position $die_top]; set size {0.024 0.084} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# WEST EDGE
# Four lane bands, lane 0 at the north. The elastic-buffer macros stand at each band's middle,
# flush with the core's west edge, so the pins keep clear of them: the lane's reset, clock,
# valid and receive data north of the macros, its transmit data south of them.
set macro_clearance [expr {$::lle_regfile_height + 1.5}]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lle_band $lane] band_bottom band_top
  set middle [lle_band_middle $lane]
  if {$lane == 1} { set band_bottom [expr {$band_bottom + 3.0}] }
  if {$lane == 2} { set band_top [expr {$band_top - 3.0}] }
  set receive_pins [concat rx_rst_n$lane rx_clk$lane rx_valid$lane [bus_bits rx_data$lane 64]]
  spread_pins west [expr {$middle + $macro_clearance}] [expr {$band_top - 0.5}] $receive_pins
  spread_pins west [expr {$band_bottom + 0.5}] [expr {$middle - $macro_clearance}] [bus_bits tx_data$lane 64]
}

# Transmit handshake at the west centre, between lanes 1 and 2
set west_centre [expr {$die_bottom + $die_height / 2.0}]
spread_pins west [expr {$west_centre - 1.0}] [expr {$west_centre + 1.0}] {tx_ready tx_valid}

# EAST EDGE
# Capture link in the lanes' bit order, bits 0 to 127 in the north half, control at the centre.
set capture_low [lreverse [bus_bits cap_data 256]]
set capture_north [lrange $capture_low 128 255]
set capture_south [lrange $capture_low 0 127]
set capture_control [concat cap_ready cap_last cap_valid [bus_bits cap_status 8]]
set east_centre [expr {$die_bottom + $die_height / 2.0}]
spread_pins east [expr {$die_bottom + 2.0}] [expr {$east_centre - 4.0}] $capture_south
spread_pins east [expr {$east_centre - 3.0}] [expr {$east_centre + 3.0}] $capture_control
spread_pins east [expr {$east_centre + 4.0}] [expr {$die_top - 2.0}] $capture_north

# NORTH EDGE
# Register ring towards the north-east corner, input west of output.
set ring_pins [concat ring_rst_n ring_clk ring_in_valid [bus_bits ring_in_data 32] [bus_bits ring_out_data 32] ring_out_valid]
spread_pins north [expr {$die_left + 0.6 * $die_width}] [expr {$die_right - 4.0}] $ring_pins

# SOUTH EDGE
# core_clk at the middle, the core reset and scan inputs west of it, scan outputs east of it.
set south_centre [expr {$die_left + $die_width / 2.0}]
spread_pins south [expr {$south_centre - 0.5}] [expr {$south_centre + 0.5}] {core_clk}
spread_pins south [expr {$south_centre - 20.0}] [expr {$south_centre - 2.0}] \
  [concat test_mode scan_en [bus_bits scan_in 16] core_rst_n]
spread_pins south [expr {$south_centre + 2.0}] [expr {$south_centre + 20.0}] [bus_bits scan_out 16]
