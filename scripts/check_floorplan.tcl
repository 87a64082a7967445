set results $::env(RESULTS)
set config [file join [file dirname [info script]] .. flow config.mk]
set failures 0
set checks 0

proc result {ok item detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / 1000.0}]
}

proc box {object} {
  set bbox [expr {[catch {$object getBBox} found] ? $object : $found}]
  return [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
}

# The flow's setting of one variable in config.mk
proc setting {name} {
  global config
  set file [open $config]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name *\\??= *(.*)\$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

foreach stage {2_floorplan.odb 3_3_place_gp.odb} {
  if {![file exists [file join $results $stage]]} {
    puts "FAIL database: [file join $results $stage] is missing"
    exit 1
  }
}

# UTILIZATION AND OUTLINE
# Measured on the floorplan database, with cells and macros over the core, taps left out.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan [file join $results 2_floorplan.odb]
set block [[$floorplan getChip] getBlock]
lassign [box [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($utilization - 52.0) <= 2.0}] utilization [format "%.2f%% of the core at the floorplan, target 52 +- 2" $utilization]
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - 2.0 / 3.0) <= 0.01}] outline [format "die %.3f x %.3f um, width / height %.4f, target 0.6667" $die_width $die_height $ratio]

# PLACED DATABASE
read_db [file join $results 3_3_place_gp.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PIN SIDES
# West: lane N in band N from the north, transmit handshake at the centre. East: capture link.
# North, east half: ring. South: core clock at the middle, core reset and scan.
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return "" }
  set pins [$bterm getBPins]
  if {![llength $pins]} { return "" }
  return [box [lindex $pins 0]]
}

proc pin_side {name} {
  global die_left die_bottom die_right die_top
  set pin [pin_box $name]
  if {$pin eq ""} { return "unplaced" }
  lassign $pin left bottom right top
  if {$left <= $die_left + 0.001} { return west }
  if {$right >= $die_right - 0.001} { return east }
  if {$top >= $die_top - 0.001} { return north }
  if {$bottom <= $die_bottom + 0.001} { return south }
  return inside
}

proc pin_centre {name axis} {
  lassign [pin_box $name] left bottom right top
  return [expr {$axis eq "x" ? ($left + $right) / 2.0 : ($bottom + $top) / 2.0}]
}

set band_height [expr {$die_height / 4.0}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr counted
  set side [pin_side $name]
  set expected ""
  if {[regexp {^(rx_clk|rx_rst_n|rx_valid)([0-3])$} $name -> kind lane] || [regexp {^(rx_data|tx_data)([0-3])\[} $name -> kind lane]} {
    set expected west
    set y [pin_centre $name y]
    set band_top [expr {$die_top - $lane * $band_height}]
    if {$side eq "west" && ($y > $band_top || $y < $band_top - $band_height)} {
      lappend misplaced "$name outside band $lane"
    }
  } elseif {$name in {tx_valid tx_ready}} {
    set expected west
    if {$side eq "west" && abs([pin_centre $name y] - ($die_bottom + $die_height / 2.0)) > 3.0} {
      lappend misplaced "$name away from the west centre"
    }
  } elseif {[string match cap_* $name]} {
    set expected east
  } elseif {[string match ring_* $name]} {
    set expected north
    if {$side eq "north" && [pin_centre $name x] < $die_left + $die_width / 2.0} {
      lappend misplaced "$name in the west half"
    }
  } elseif {$name eq "core_clk"} {
    set expected south
    if {$side eq "south" && abs([pin_centre $name x] - ($die_left + $die_width / 2.0)) > 2.0} {
      lappend misplaced "core_clk away from the middle"
    }
  } elseif {$name in {core_rst_n scan_en test_mode} || [string match scan_* $name]} {
    set expected south
  }
  if {$expected eq ""} {
    lappend misplaced "$name has no planned side"
  } elseif {$side ne $expected} {
    lappend misplaced "$name on the $side edge, planned $expected"
  }
}
result [expr {![llength $misplaced]}] pin_sides "$counted signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 9]"

# MACROS
# Placed and fixed, inside the core, apart from each other, in the planned orientation and edge.
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} { lappend macros $instance }
}
result [expr {[llength $macros] == 20}] macro_count "[llength $macros] macros, planned 20"

# Flush means within 0.1 um, since the macro placer puts pins on tracks.
set flush 0.1
set wrong {}
foreach macro $macros {
  set name [$macro getName]
  set orientation [$macro getOrient]
  lassign [box $macro] left bottom right top
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name is [$macro getPlacementStatus]"
  }
  if {$left < $core_left - 0.001 || $bottom < $core_bottom - 0.001 || $right > $core_right + 0.001 || $top > $core_top + 0.001} {
    lappend wrong "$name outside the core"
  }
  if {[regexp {^u_eb[0-3]\.u_bank[01]\.u_macro$} $name]} {
    if {$orientation ne "MY"} { lappend wrong "$name is $orientation, planned MY" }
    if {abs($left - $core_left) > $flush} { lappend wrong "$name not flush with the west edge" }
  } elseif {[regexp {^u_replay\.g_bank\\?\[(\d+)\\?\]\.u_(low|high)\.u_macro$} $name -> bank half]} {
    set planned [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    if {$orientation ne $planned} { lappend wrong "$name is $orientation, planned $planned" }
    if {$half eq "low" && abs($top - $core_top) > $flush} { lappend wrong "$name not against the north edge" }
    if {$half eq "high" && abs($bottom - $core_bottom) > $flush} { lappend wrong "$name not against the south edge" }
  } elseif {$name in {u_tx_gen.u_template_low.u_macro u_tx_gen.u_template_high.u_macro u_credit.u_log.u_macro u_fault.u_table.u_macro}} {
    if {$orientation ne "R0"} { lappend wrong "$name is $orientation, planned R0" }
  } else {
    lappend wrong "$name is not a planned macro"
  }
}
result [expr {![llength $wrong]}] macro_placement "[llength $wrong] faults [lrange $wrong 0 9]"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [box [lindex $macros $i]] l1 b1 r1 t1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box [lindex $macros $j]] l2 b2 r2 t2
    if {$l1 < $r2 - 0.001 && $l2 < $r1 - 0.001 && $b1 < $t2 - 0.001 && $b2 < $t1 - 0.001} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
result [expr {![llength $overlaps]}] macro_overlap "[llength $overlaps] overlapping pairs [lrange $overlaps 0 4]"

# Replay pairs face each other across a channel of about 15 um.
set channels {}
foreach macro $macros {
  if {[regexp {^u_replay\.g_bank\\?\[(\d+)\\?\]\.u_low\.u_macro$} [$macro getName] -> bank] && $bank % 2 == 0} {
    regsub {g_bank(\\?)\[\d+(\\?)\]} [$macro getName] "g_bank\\1\[[expr {$bank + 1}]\\2\]" partner_name
    set partner [$block findInst $partner_name]
    if {$partner eq "NULL"} continue
    lassign [box $macro] l1 b1 r1 t1
    lassign [box $partner] l2 b2 r2 t2
    lappend channels [format %.2f [expr {$l2 - $r1}]]
  }
}
set channel_ok [llength $channels]
foreach channel $channels {
  if {$channel < 12.0 || $channel > 18.0} { set channel_ok 0 }
}
result $channel_ok replay_channels "face-to-face channels $channels um, planned about 15"

# ROUTING LAYERS
# Signals on M2 to M7, supply up to M7, nothing on M8 or M9.
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
result [expr {$min_layer eq "M2" && $max_layer eq "M7"}] routing_layers "flow routes signals on $min_layer to $max_layer, planned M2 to M7"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M8 M9}} { lappend high [$net getName] }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] in {M8 M9}} { lappend high [$bterm getName] }
    }
  }
}
result [expr {![llength $high]}] top_layer "[llength [lsort -unique $high]] nets or pins above M7"

# M7 RESERVATION AND STRAPS
# A third of the width blocked on M7 in evenly spaced vertical stripes, full height, and the M7
# supply straps, which are the block's supply pins, all outside them.
set stripes {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[[$shape getTechLayer] getName] ne "M7"} continue
  lappend stripes [box $shape]
}
set stripes [lsort -real -index 0 $stripes]
set blocked 0.0
set full_height 1
set lefts {}
foreach stripe $stripes {
  lassign $stripe left bottom right top
  set blocked [expr {$blocked + $right - $left}]
  lappend lefts $left
  if {$bottom > $die_bottom + 0.001 || $top < $die_top - 0.001} { set full_height 0 }
}
set share [expr {$blocked / $die_width}]
set even 1
for {set i 2} {$i < [llength $lefts]} {incr i} {
  set step [expr {[lindex $lefts $i] - [lindex $lefts [expr {$i - 1}]]}]
  set first [expr {[lindex $lefts 1] - [lindex $lefts 0]}]
  if {abs($step - $first) > 0.01} { set even 0 }
}
result [expr {[llength $stripes] >= 2 && abs($share - 1.0 / 3.0) <= 0.01 && $full_height && $even}] m7_reservation \
  [format "%d stripes, %.1f%% of the width, full height %d, evenly spaced %d" [llength $stripes] [expr {100.0 * $share}] $full_height $even]

set straps {}
set inside {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
      lassign [box $shape] left bottom right top
      lappend straps [$net getName]
      foreach stripe $stripes {
        lassign $stripe sl sb sr st
        if {$left < $sr && $right > $sl} { lappend inside "[$net getName] at [format %.2f $left]" }
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend supply_pins "[$bterm getName]/[[$shape getTechLayer] getName]"
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result [expr {"VDD" in $straps && "VSS" in $straps && ![llength $inside] && $supply_pins eq {VDD/M7 VSS/M7}}] m7_straps \
  "[llength $straps] M7 strap shapes, [llength $inside] inside reserved stripes, supply pins $supply_pins"

# SCAN FLOP SWAP
# No DFFHQN is left, and every SDFH takes scan_en on SE (through buffers only) and has SI connected.
proc driver_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set plain 0
set scan 0
set unconnected 0
set roots {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} { incr plain }
  if {![string match SDFH* $master]} continue
  incr scan
  set enable [[$instance findITerm SE] getNet]
  set input [[$instance findITerm SI] getNet]
  if {$enable eq "NULL" || $input eq "NULL"} {
    incr unconnected
    continue
  }
  set root [driver_root $enable]
  if {$root ne "scan_en"} { incr unconnected }
}
result [expr {$plain == 0 && $scan > 0 && $unconnected == 0}] scan_swap \
  "$scan SDFH flops, $plain plain flops left, $unconnected without scan_en on SE or without SI"

puts "$checks checks, $failures failed"
if {$failures} {
  exit 1
}
