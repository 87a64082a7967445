proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set results [setting LLE_RESULTS $root/build/flow/results/asap7/lle/base]
set database [setting LLE_DB $results/6_final.odb]
set floorplan_database [setting LLE_FLOORPLAN_DB $results/2_floorplan.odb]

# The requirements' limits; a limit given in the environment replaces one for a test
set max_slvt_pct [setting LLE_MAX_SLVT_PCT 35.0]
set aspect [setting LLE_ASPECT [expr {2.0 / 3.0}]]
set utilization_pct [setting LLE_UTILIZATION_PCT 52.0]
set m7_share [setting LLE_M7_SHARE [expr {1.0 / 3.0}]]

# Tolerances: the outline is rounded to the placement grid, and the starting utilization
# follows the cell area of each synthesis.
set aspect_tolerance 0.005
set utilization_tolerance 1.0

set failures 0
set items 0
set lines {}
proc result {ok item detail} {
  global failures items lines
  incr items
  lappend lines "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} { incr failures }
}

proc finish {} {
  global failures items lines
  puts ""
  foreach line $lines {
    puts $line
  }
  puts "check_layout: $items items, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

proc microns {value} {
  return [expr {double($value) / 1000.0}]
}

foreach file [list $database $floorplan_database] {
  if {![file readable $file]} {
    result 0 database "$file cannot be read"
  }
}
if {$failures} finish

set started [clock seconds]
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "Layout: $database"
puts ""

# SLVT SHARE
# Fill, decap and tap cells are CORE SPACER and CORE WELLTAP in the LEF, and come in every flavour.
set instances 0
set slvt 0
set logic_instances 0
set logic_slvt 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  set is_slvt [string match *_SL $name]
  incr instances
  incr slvt $is_slvt
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr logic_instances
  incr logic_slvt $is_slvt
}
set share_all [expr {$instances ? 100.0 * $slvt / $instances : 0.0}]
set share_logic [expr {$logic_instances ? 100.0 * $logic_slvt / $logic_instances : 0.0}]
set share [expr {max($share_all, $share_logic)}]
puts [format "%-34s %9s %9s %7s" "SLVT share" instances SLVT share]
puts [format "%-34s %9d %9d %6.1f%%" "all instances" $instances $slvt $share_all]
puts [format "%-34s %9d %9d %6.1f%%" "without fill, decap and tap cells" $logic_instances $logic_slvt $share_logic]
result [expr {$instances > 0 && $share <= $max_slvt_pct}] slvt_share \
  [format "%.1f%% of all instances, %.1f%% without fill, decap and tap, limit %.0f%%" $share_all $share_logic $max_slvt_pct]

# OUTLINE
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set ratio [expr {$die_width / $die_height}]
set rectangle [[$block getDieAreaPolygon] isRect]
puts ""
puts [format "Die %.3f x %.3f um, width / height %.4f" $die_width $die_height $ratio]
result $rectangle outline_rectangle "die outline [expr {$rectangle ? "is" : "is not"}] a rectangle"
result [expr {abs($ratio - $aspect) <= $aspect_tolerance}] outline_aspect \
  [format "width / height %.4f, target %.4f +- %.3f" $ratio $aspect $aspect_tolerance]

# STARTING UTILIZATION
# Cells and macros over the core on the floorplan database, before taps, fill and repair buffers.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_database
set floorplan_block [[$floorplan getChip] getBlock]
set core [$floorplan_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach instance [$floorplan_block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area $utilization]
result [expr {abs($utilization - $utilization_pct) <= $utilization_tolerance}] utilization \
  [format "%.2f%% of the core at the floorplan, target %.0f +- %.1f" $utilization $utilization_pct $utilization_tolerance]

# PIN SIDES
# Lane pins of both directions on the west edge, lane 0 at the north; the transmit handshake
# there too. Capture link east, ring north, core clock, core reset, test and scan south.
proc planned_side {name} {
  if {[regexp {^(rx_clk|rx_rst_n|rx_valid)([0-3])$} $name] || [regexp {^(rx_data|tx_data)[0-3]\[} $name]} { return west }
  if {$name in {tx_valid tx_ready}} { return west }
  if {[string match cap_* $name]} { return east }
  if {[string match ring_* $name]} { return north }
  if {$name in {core_clk core_rst_n test_mode scan_en} || [string match scan_* $name]} { return south }
  return ""
}

set sides {west 0 east 0 north 0 south 0}
set misplaced {}
set lane_low {}
set lane_high {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set pins [$bterm getBPins]
  set side ""
  if {[llength $pins]} {
    set box [$bterm getBBox]
    set left [microns [$box xMin]]
    set bottom [microns [$box yMin]]
    set right [microns [$box xMax]]
    set top [microns [$box yMax]]
    if {abs($left - $die_left) < 0.001} {
      set side west
    } elseif {abs($right - $die_right) < 0.001} {
      set side east
    } elseif {abs($top - $die_top) < 0.001} {
      set side north
    } elseif {abs($bottom - $die_bottom) < 0.001} {
      set side south
    }
  }
  set planned [planned_side $name]
  if {$side ne ""} { dict incr sides $side }
  if {$planned eq ""} {
    lappend misplaced "$name has no planned side"
  } elseif {$side eq ""} {
    lappend misplaced "$name is [expr {[llength $pins] ? "off the edges" : "unplaced"}]"
  } elseif {$side ne $planned} {
    lappend misplaced "$name on the $side edge, planned $planned"
  }
  if {$side eq "west" && ([regexp {^(?:rx_clk|rx_rst_n|rx_valid)([0-3])$} $name -> lane] || [regexp {^(?:rx_data|tx_data)([0-3])\[} $name -> lane])} {
    set y [expr {($bottom + $top) / 2.0}]
    if {![dict exists $lane_low $lane] || $y < [dict get $lane_low $lane]} { dict set lane_low $lane $y }
    if {![dict exists $lane_high $lane] || $y > [dict get $lane_high $lane]} { dict set lane_high $lane $y }
  }
}
puts ""
puts "Signal pins: $signal_pins, west [dict get $sides west], east [dict get $sides east], north [dict get $sides north], south [dict get $sides south]"
result [expr {$signal_pins > 0 && ![llength $misplaced]}] pin_sides \
  "$signal_pins signal pins, [llength $misplaced] off their planned side [lrange $misplaced 0 9]"

# Each lane's pins lie wholly south of the lane before it.
set order_faults {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $lane_low $lane]} {
    lappend order_faults "lane $lane has no pin on the west edge"
    continue
  }
  puts [format "Lane %d pins on the west edge from y = %.2f to %.2f um" $lane [dict get $lane_low $lane] [dict get $lane_high $lane]]
  if {$lane > 0 && [dict exists $lane_low [expr {$lane - 1}]] && [dict get $lane_high $lane] >= [dict get $lane_low [expr {$lane - 1}]]} {
    lappend order_faults "lane $lane reaches y = [format %.2f [dict get $lane_high $lane]], north of lane [expr {$lane - 1}]"
  }
}
result [expr {![llength $order_faults]}] lane_order "lanes 0 to 3 from north to south on the west edge [join $order_faults {, }]"

# M7 RESERVATION
# Blockages that run the full height of the die reserve their M7 tracks for the top.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set reserved {}
set partial 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$obstruction getInstance] ne "NULL"} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    incr partial
    continue
  }
  lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Overlapping blockages count once.
set covered 0
set reach ""
foreach stripe [lsort -integer -index 0 $reserved] {
  lassign $stripe left bottom right top
  if {$reach eq "" || $left >= $reach} {
    incr covered [expr {$right - $left}]
    set reach $right
  } elseif {$right > $reach} {
    incr covered [expr {$right - $reach}]
    set reach $right
  }
}
set covered_share [expr {double($covered) / [$die dx]}]

set tracks {}
set grid [$block findTrackGrid $m7]
if {$grid ne "NULL"} {
  set tracks [lsort -integer -unique [$grid getGridX]]
}
set reserved_tracks 0
foreach track $tracks {
  foreach stripe $reserved {
    if {$track > [lindex $stripe 0] && $track < [lindex $stripe 2]} {
      incr reserved_tracks
      break
    }
  }
}
puts ""
puts [format "M7: %d full-height blockages over %.3f of %.3f um (%.2f%%), %d of %d tracks; %d partial blockages" \
  [llength $reserved] [microns $covered] $die_width [expr {100.0 * $covered_share}] $reserved_tracks [llength $tracks] $partial]

# The blockages are drawn to a third of the width in database units, so one unit a blockage
# of rounding is allowed.
set shortfall [expr {$m7_share * [$die dx] - $covered}]
result [expr {[llength $reserved] > 0 && $shortfall <= [llength $reserved]}] m7_reserved \
  [format "%.2f%% of the width blocked on M7 over the full height, limit %.2f%%" [expr {100.0 * $covered_share}] [expr {100.0 * $m7_share}]]

# Wires, vias and pins on M7 inside a blockage, of every net. A via counts by its bounding box.
proc inside_reserved {left bottom right top} {
  foreach stripe $::reserved {
    lassign $stripe stripe_left stripe_bottom stripe_right stripe_top
    if {$left < $stripe_right && $right > $stripe_left && $bottom < $stripe_top && $top > $stripe_bottom} { return 1 }
  }
  return 0
}

proc via_on_m7 {via} {
  if {$via eq "NULL"} { return 0 }
  return [expr {[[$via getBottomLayer] getName] eq "M7" || [[$via getTopLayer] getName] eq "M7"}]
}

set intrusions {}
set routed_nets 0
set signal_nets 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set net_name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}} { incr signal_nets }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set on_m7 [expr {[via_on_m7 [$shape getTechVia]] || [via_on_m7 [$shape getVia]]}]
        } else {
          set on_m7 [expr {[$shape getTechLayer] eq $m7}]
        }
        if {$on_m7 && [inside_reserved [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          lappend intrusions "$net_name wire at [format %.3f [microns [$shape xMin]]] um"
        }
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set on_m7 [expr {[via_on_m7 [$shape getTechVia]] || [via_on_m7 [$shape getBlockVia]]}]
      } else {
        set on_m7 [expr {[$shape getTechLayer] eq $m7}]
      }
      if {$on_m7 && [inside_reserved [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend intrusions "$net_name special wire at [format %.3f [microns [$shape xMin]]] um"
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && [inside_reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intrusions "pin [$bterm getName] at [format %.3f [microns [$box xMin]]] um"
      }
    }
  }
}

puts "Routed signal and clock nets: $routed_nets of $signal_nets"
result [expr {$routed_nets > 0 && [llength $reserved] > 0 && ![llength $intrusions]}] m7_clear \
  "[llength $intrusions] M7 wires, vias or pins inside the blockages, $routed_nets nets with detailed routing [lrange $intrusions 0 9]"

puts "Run time: [expr {[clock seconds] - $started}] s"
finish
