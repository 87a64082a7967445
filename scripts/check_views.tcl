proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set part $::env(LLE_CHECK_PART)
set corner [setting LLE_CHECK_CORNER SS]
set views [file normalize $::env(LLE_VIEWS)]
set work [file normalize [setting LLE_CHECK_WORK $views/check]]
file mkdir $work

# The flow's variable frees scan_en; the views hold it by case analysis.
unset -nocomplain ::env(LLE_SCAN_EN_FREE)

set checked 0
set failed 0
proc check {name ok detail} {
  incr ::checked
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "check_views $::part $::corner: $::checked checked, $::failed failed"
  exit [expr {$::failed > 0 || $::checked == 0}]
}

# Libraries of one corner, from the flow's own lists
proc corner_libraries {corner} {
  return $::env([dict get {SS WC_LIB_FILES TT TC_LIB_FILES FF BC_LIB_FILES} $corner])
}

# Ports of the netlist's top module, one entry a bit: name and direction
proc netlist_ports {file} {
  set ports {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
    if {[regexp {^\s*endmodule} $line]} break
  }
  close $channel
  return $ports
}

# Warnings and errors in text captured from the timer
proc warnings {text} {
  return [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
}

# The clock that times a port in func, as the SDC sets it
proc port_clock {port} {
  if {[regexp {^(?:rx_data|rx_valid|rx_rst_n|rx_clk)(\d)} $port -> lane]} { return rx_clk$lane }
  if {[regexp {^(?:tx_|cap_|core_)} $port]} { return core_clk }
  if {[regexp {^ring_} $port]} { return ring_clk }
  if {[regexp {^scan_(?:in|out)\[(\d+)\]} $port -> chain]} {
    if {$chain <= 10} { return core_clk }
    if {$chain <= 14} { return rx_clk[expr {$chain - 11}] }
    return ring_clk
  }
  if {$port eq "scan_en"} { return core_clk }
  return ""
}

# Data ports whose model arcs are held to the routed block's own timing
proc compared {port} {
  return [regexp {^(rx_data|rx_valid|tx_|cap_|ring_in_|ring_out_|scan_in|scan_out)} $port]
}

set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
set ports [netlist_ports $views/lle.v]
check netlist_ports [expr {[dict size $ports] > 0}] "[dict size $ports] ports in lle.v"

switch $part {

  lef {
    # ABSTRACT
    read_lef $::env(LLE_TECH_LEF)
    read_lef $views/lle.lef
    set tech [ord::get_db_tech]
    set units [$tech getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster lle_top]
    if {$master eq "NULL"} {
      check macro 0 "no MACRO lle_top in lle.lef"
      finish
    }
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    check outline [expr {abs($width / $height - 2.0 / 3.0) < 0.005}] \
      [format "%.3f x %.3f um, width/height %.4f" $width $height [expr {$width / $height}]]

    # Pin shapes, in um: name {layer x0 y0 x1 y1}
    set shapes {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set type [$mterm getSigType]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set shape [list [[$box getTechLayer] getName] \
            [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
            [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
          if {$type in {POWER GROUND}} {
            dict lappend supplies $name [list $type {*}$shape]
          } else {
            dict lappend shapes $name $shape
          }
        }
      }
    }

    # EVERY PORT
    set missing [lmap name [dict keys $ports] { if {[dict exists $shapes $name]} continue; set name }]
    set extra [lmap name [dict keys $shapes] { if {[dict exists $ports $name]} continue; set name }]
    check pins_present [expr {![llength $missing] && ![llength $extra]}] \
      "[dict size $shapes] signal pins for [dict size $ports] ports; missing [lrange $missing 0 9], extra [lrange $extra 0 9]"

    # SIDES AND LAYERS
    # As the floorplan places them: lanes and transmit west, capture east on M4; ring north,
    # core clock, reset and scan south on M5.
    set rules {
      {rx_* west M4} {tx_* west M4} {cap_* east M4} {ring_* north M5}
      {core_clk south M5} {core_rst_n south M5} {scan_* south M5} {test_mode south M5}
    }
    set tolerance 0.001
    set misplaced {}
    set centre {}
    set sides {west 0 east 0 north 0 south 0}
    dict for {name boxes} $shapes {
      set expected ""
      foreach rule $rules {
        lassign $rule pattern edge layer
        if {[string match $pattern $name]} {
          set expected [list $edge $layer]
          break
        }
      }
      if {![llength $boxes] || $expected eq ""} {
        lappend misplaced "$name (no rule or no shape)"
        continue
      }
      lassign $expected edge layer
      foreach box $boxes {
        lassign $box on x0 y0 x1 y1
        set at [dict get {west 0 east 0 north 0 south 0}]
        set touching [dict create west [expr {$x0 < $tolerance}] east [expr {$x1 > $width - $tolerance}] \
          south [expr {$y0 < $tolerance}] north [expr {$y1 > $height - $tolerance}]]
        if {$on ne $layer || ![dict get $touching $edge]} {
          lappend misplaced "$name ($on at [format %.3f,%.3f $x0 $y0])"
        }
      }
      dict incr sides $edge
      lassign [lindex $boxes 0] on x0 y0 x1 y1
      dict set centre $name [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    check pin_sides [expr {![llength $misplaced]}] \
      "west [dict get $sides west], east [dict get $sides east], north [dict get $sides north], south [dict get $sides south]; off their side or layer: [llength $misplaced] [lrange $misplaced 0 9]"

    # LANE ORDER
    # Lane N takes the Nth quarter of the west edge from the north; in each band the receive
    # pins lie north of the transmit data.
    set strays {}
    for {set lane 0} {$lane < 4} {incr lane} {
      set band_top [expr {$height * (4 - $lane) / 4.0}]
      set band_bottom [expr {$height * (3 - $lane) / 4.0}]
      set receive_low 1e9
      set transmit_high -1e9
      dict for {name point} $centre {
        if {![regexp "^(rx_data|rx_valid|rx_clk|rx_rst_n|tx_data)$lane\(\\\[|\$)" $name -> group]} continue
        set y [lindex $point 1]
        if {$y < $band_bottom || $y > $band_top} { lappend strays "$name at y [format %.2f $y]" }
        if {$group eq "tx_data"} {
          set transmit_high [expr {max($transmit_high, $y)}]
        } else {
          set receive_low [expr {min($receive_low, $y)}]
        }
      }
      if {$receive_low <= $transmit_high} { lappend strays "lane $lane receive pins not north of its transmit data" }
    }
    check lane_order [expr {![llength $strays]}] "four lane bands from the north, receive above transmit; strays [lrange $strays 0 9]"

    # BIT ORDER
    # Buses run in bit order along their edge: west and east buses by y, north and south by x.
    set disorder {}
    foreach {bus axis sense width_bits} {
      rx_data0 1 1 64 rx_data1 1 1 64 rx_data2 1 1 64 rx_data3 1 1 64
      tx_data0 1 1 64 tx_data1 1 1 64 tx_data2 1 1 64 tx_data3 1 1 64
      cap_data 1 -1 256 ring_in_data 0 1 32 ring_out_data 0 1 32 scan_in 0 1 16 scan_out 0 1 16
    } {
      for {set bit 1} {$bit < $width_bits} {incr bit} {
        set low "$bus\[[expr {$bit - 1}]\]"
        set high "$bus\[$bit\]"
        if {![dict exists $centre $low] || ![dict exists $centre $high]} continue
        if {$sense * ([lindex [dict get $centre $high] $axis] - [lindex [dict get $centre $low] $axis]) <= 0} {
          lappend disorder $high
        }
      }
    }
    set ring_apart [expr {[lindex [dict get $centre {ring_in_data[31]}] 0] < [lindex [dict get $centre {ring_out_data[0]}] 0]}]
    set scan_apart [expr {[lindex [dict get $centre {scan_in[15]}] 0] < [lindex [dict get $centre core_clk] 0] && \
      [lindex [dict get $centre core_clk] 0] < [lindex [dict get $centre {scan_out[0]}] 0]}]
    check bit_order [expr {![llength $disorder] && $ring_apart && $scan_apart}] \
      "out of order [lrange $disorder 0 9]; ring input west of output $ring_apart; scan_in, core_clk, scan_out west to east $scan_apart"

    # SUPPLY PINS
    # VDD and VSS are the M7 straps, 14 of each, running the core's height.
    foreach {net type} {VDD POWER VSS GROUND} {
      set boxes [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}]
      set wrong 0
      foreach box $boxes {
        lassign $box use layer x0 y0 x1 y1
        if {$use ne $type || $layer ne "M7" || $y1 - $y0 < 0.95 * $height} { incr wrong }
      }
      check supply_$net [expr {[llength $boxes] == 14 && !$wrong}] \
        "[llength $boxes] M7 straps of $type, [expr {[llength $boxes] ? [format %.3f [expr {[lindex $boxes 0 4] - [lindex $boxes 0 2]}]] : 0}] um wide, $wrong not full-height M7"
    }

    # OBSTRUCTIONS
    set obstructions {}
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [list \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
    set counts [lmap layer {M1 M2 M3 M4 M5 M6 M7} {
      list $layer [expr {[dict exists $obstructions $layer] ? [llength [dict get $obstructions $layer]] : 0}]
    }]
    set empty [lmap entry [lrange $counts 0 5] { if {[lindex $entry 1]} continue; lindex $entry 0 }]
    check obstructions [expr {![llength $empty]}] "rectangles by layer [join $counts {, }]; M1 to M6 without any: $empty"

    # A pin must stay reachable from outside the block. The abstract obstructs the pin's own
    # wire too, which may reach over the pin, so the part of the pin at the die edge left free
    # must be at least the layer's minimum width deep.
    set covered {}
    set shallowest 1e9
    dict for {name boxes} $shapes {
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {![dict exists $obstructions $layer]} continue
        set free_depth [expr {max($x1 - $x0, $y1 - $y0)}]
        foreach obstruction [dict get $obstructions $layer] {
          lassign $obstruction ox0 oy0 ox1 oy1
          if {!($ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0)} continue
          if {$x0 < $tolerance} { set depth [expr {$ox0 - $x0}]
          } elseif {$x1 > $width - $tolerance} { set depth [expr {$x1 - $ox1}]
          } elseif {$y0 < $tolerance} { set depth [expr {$oy0 - $y0}]
          } else { set depth [expr {$y1 - $oy1}] }
          set free_depth [expr {min($free_depth, max($depth, 0.0))}]
        }
        set shallowest [expr {min($shallowest, $free_depth)}]
        set minimum [expr {double([[$tech findLayer $layer] getWidth]) / $units}]
        if {$free_depth < $minimum - $tolerance} {
          lappend covered [format "%s (%.3f um)" $name $free_depth]
        }
      }
    }
    check pins_open [expr {![llength $covered]}] [format \
      "least free depth at the edge %.3f um; under the layer's minimum width: %d %s" \
      $shallowest [llength $covered] [lrange $covered 0 9]]

    # M7 RESERVATION
    # Columns of M7 with no shape at any height are free for the top. They must hold a third of
    # the tracks, and contain the six stripes of a third of the pitch each that the grid keeps.
    set occupied {}
    foreach box [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}] {
      lappend occupied [list [lindex $box 0] [lindex $box 2]]
    }
    foreach {net boxes} $supplies {
      foreach box $boxes { if {[lindex $box 1] eq "M7"} { lappend occupied [list [lindex $box 2] [lindex $box 4]] } }
    }
    dict for {name boxes} $shapes {
      foreach box $boxes { if {[lindex $box 0] eq "M7"} { lappend occupied [list [lindex $box 1] [lindex $box 3]] } }
    }
    set free {}
    set from 0.0
    foreach span [lsort -real -index 0 $occupied] {
      lassign $span x0 x1
      if {$x0 > $from} { lappend free [list $from $x0] }
      set from [expr {max($from, $x1)}]
    }
    if {$from < $width} { lappend free [list $from $width] }
    set pitch [expr {double([[$tech findLayer M7] getPitch]) / $units}]
    set free_tracks 0
    set free_width 0.0
    foreach span $free {
      lassign $span x0 x1
      incr free_tracks [expr {int(floor(($x1 - $x0) / $pitch))}]
      set free_width [expr {$free_width + $x1 - $x0}]
    }
    set tracks [expr {int(floor($width / $pitch))}]
    set stripe_pitch [expr {$width / 6.0}]
    set closed {}
    for {set stripe 0} {$stripe < 6} {incr stripe} {
      set low [expr {($stripe + 0.5) * $stripe_pitch - $stripe_pitch / 6.0}]
      set high [expr {($stripe + 0.5) * $stripe_pitch + $stripe_pitch / 6.0}]
      set inside 0
      foreach span $free {
        if {[lindex $span 0] <= $low + $tolerance && [lindex $span 1] >= $high - $tolerance} { set inside 1 }
      }
      if {!$inside} { lappend closed [format "%.3f-%.3f" $low $high] }
    }
    set columns [join [lmap span $free { if {[lindex $span 1] - [lindex $span 0] < $pitch} continue; format "%.3f-%.3f" {*}$span }] {, }]
    check m7_reservation [expr {$free_tracks * 3 >= $tracks && ![llength $closed]}] \
      [format "%d of %d tracks free (%.1f%%), %.3f of %.3f um; stripes closed: %s; free columns %s" \
        $free_tracks $tracks [expr {100.0 * $free_tracks / $tracks}] $free_width $width $closed $columns]
  }

  netlist {
    # NETLIST
    # Linked against the kit's technology, cell and macro LEFs and the corner's libraries.
    read_lef $::env(LLE_TECH_LEF)
    foreach lef $::env(LLE_CELL_LEFS) {
      read_lef $lef
    }
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    sta::redirect_string_begin
    set linked [expr {![catch {
      read_verilog $views/lle.v
      link_design lle_top
    } message]}]
    set text [sta::redirect_string_end]
    if {!$linked} { append text "\n$message" }
    check link [expr {$linked && ![llength [warnings $text]]}] "link_design lle_top: [expr {$linked ? "linked" : "failed"}]; [lrange [warnings $text] 0 4]"
    if {!$linked} finish

    set instances 0
    set macros 0
    set unmapped {}
    foreach instance [sta::network_leaf_instances] {
      incr instances
      set master [[sta::sta_to_db_inst $instance] getMaster]
      if {[$master isBlock]} { incr macros }
      if {[$instance liberty_cell] eq "NULL"} { dict incr unmapped [$master getName] }
    }
    check cells [expr {$macros == 20 && ![dict size $unmapped]}] \
      "$instances instances, $macros macros, without a Liberty cell: $unmapped"
    set block_ports [llength [get_ports *]]
    check ports [expr {$block_ports == [dict size $ports]}] "$block_ports ports linked"
    set scan_ports [llength [get_ports {scan_in[*] scan_out[*]}]]
    check scan_ports [expr {$scan_ports == 32 && [llength [get_ports {scan_en test_mode}]] == 2}] \
      "$scan_ports scan_in and scan_out bits, scan_en and test_mode"
  }

  sdc {
    # CONSTRAINTS
    # Each mode's SDC read by itself on the netlist with the corner's parasitics, as after the
    # clock tree, with lle_corner naming the corner. Warnings of the first timing update are
    # listed apart from those of the read.
    set mode [setting LLE_CHECK_MODE func]
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    read_verilog $views/lle.v
    link_design lle_top
    read_spef $views/lle_$corner.spef
    set ::clock_tree_built 1
    set ::lle_corner $corner
    sta::redirect_string_begin
    set read [expr {![catch { read_sdc $views/lle_$mode.sdc } message]}]
    set text [sta::redirect_string_end]
    if {!$read} { append text "\n$message" }
    check sdc_$mode [expr {$read && ![llength [warnings $text]]}] \
      "read on lle.v with lle_$corner.spef: [llength [warnings $text]] warnings [lrange [warnings $text] 0 4]"
    set defined [lsort [lmap clock [all_clocks] { get_name $clock }]]
    check clocks_$mode [expr {$defined eq [lsort $clocks]}] "clocks $defined"

    sta::redirect_string_begin
    report_worst_slack -max
    report_worst_slack -min
    set text [sta::redirect_string_end]
    set seen {}
    foreach line [warnings $text] {
      if {[regexp {(STA-\d+)} $line -> id]} { dict incr seen $id } else { dict incr seen other }
    }
    puts "NOTE sdc_$mode timing update: warnings by message [expr {[dict size $seen] ? $seen : "none"}]"
    foreach line [lsort -unique [warnings $text]] { puts "NOTE $line" }
    foreach line [split [string trim $text] \n] { if {![regexp {(?i)warning} $line]} { puts "NOTE $line" } }
  }

  slack_view -
  slack_own {
    # PORT SLACK
    # One mode at one corner as sign-off times it, on the routed database with the corner's
    # parasitics. slack_view reads the hand-off SDC with lle_corner set to the corner, in a
    # session that refuses source, so the file must stand alone. slack_own reads the block's
    # own SDC, which sources the sign-off installation's sdc.tcl, as the flow does. Each
    # port's worst setup and hold slack goes to a file for slack_compare.
    set mode [setting LLE_CHECK_MODE func]
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    read_db $::env(LLE_RESULTS)/6_final.odb
    read_spef $views/lle_$corner.spef
    if {$part eq "slack_view"} {
      set sdc $views/lle_$mode.sdc
      set ::lle_corner $corner
      rename source sdc_source
      proc source {args} { error "source $args: the hand-off SDC sources nothing" }
    } else {
      set sdc $::env(LLE_ROOT)/constraints/lle_$mode.sdc
      set ::clock_tree_built 1
    }
    set read [expr {![catch { read_sdc $sdc } message]}]
    if {$part eq "slack_view"} {
      rename source ""
      rename sdc_source source
    }
    check read_$mode $read "$sdc at $corner: [expr {$read ? "read" : $message}]"
    if {!$read} finish
    set propagated [lmap clock [all_clocks] { if {[$clock is_propagated]} continue; get_name $clock }]
    check propagated_$mode [expr {![llength $propagated]}] "clocks not propagated: $propagated"

    # Worst slack of the paths from an input or to an output, INF where there is none. The
    # timer's own pin slack is not used, since it ignores case analysis at a constant port. A
    # clock port gives the worst slack of the paths its clock captures.
    proc worst_slack {args} {
      set worst INF
      foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
      }
      return $worst
    }
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] { dict lappend sources [get_full_name $source] $clock }
    }
    set figures [open $work/${part}_${corner}_$mode.txt w]
    set timed 0
    dict for {port direction} $ports {
      set slacks {}
      foreach side {max min} {
        if {[dict exists $sources $port]} {
          set worst INF
          foreach clock [dict get $sources $port] {
            set slack [worst_slack -to $clock -path_delay $side]
            if {$worst eq "INF" || $slack ne "INF" && $slack < $worst} { set worst $slack }
          }
        } elseif {$direction eq "input"} {
          set worst [worst_slack -from [get_ports $port] -path_delay $side]
        } else {
          set worst [worst_slack -to [get_ports $port] -path_delay $side]
        }
        lappend slacks $worst
      }
      if {$slacks ne "INF INF"} { incr timed }
      puts $figures "$port $slacks"
    }
    close $figures
    check slack_$mode [expr {$timed > 0}] "$timed of [dict size $ports] ports with a path, in ${part}_${corner}_$mode.txt"
  }

  slack_compare {
    # CONSTRAINTS AGAINST THE BLOCK'S OWN
    # Every port's worst setup and hold slack with the hand-off SDC must equal the one with the
    # block's own SDC within 0.5 ps, or LLE_SLACK_TOLERANCE_PS. A port with a path on one side
    # only fails, as does a port missing from either file.
    set mode [setting LLE_CHECK_MODE func]
    set tolerance [setting LLE_SLACK_TOLERANCE_PS 0.5]
    set slacks {}
    foreach side {view own} {
      set file $work/slack_${side}_${corner}_$mode.txt
      if {![file exists $file]} {
        check slack_files 0 "no [file tail $file]"
        finish
      }
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        dict set slacks $side [lindex $line 0] [lrange $line 1 2]
      }
      close $channel
    }

    set missing {}
    set one_sided {}
    set unconstrained 0
    set compared 0
    set differing {}
    foreach kind {setup hold} { set largest($kind) [list 0.0 ""] }
    dict for {port direction} $ports {
      if {![dict exists $slacks view $port] || ![dict exists $slacks own $port]} {
        lappend missing $port
        continue
      }
      foreach kind {setup hold} view [dict get $slacks view $port] own [dict get $slacks own $port] {
        if {$view eq "INF" && $own eq "INF"} {
          incr unconstrained
          continue
        }
        if {$view eq "INF" || $own eq "INF"} {
          lappend one_sided "$port $kind ([join [lmap slack [list $view $own] { expr {$slack eq "INF" ? $slack : [format %.3f $slack]} }] { / }])"
          continue
        }
        incr compared
        set difference [expr {abs($view - $own)}]
        if {$difference > [lindex $largest($kind) 0]} {
          set largest($kind) [list $difference [format "%s (%.3f / %.3f)" $port $view $own]]
        }
        if {$difference > $tolerance} { lappend differing [format "%s %s %.3f / %.3f" $port $kind $view $own] }
      }
    }
    check slack_ports_$mode [expr {![llength $missing] && ![llength $one_sided]}] \
      "$compared slacks compared on [dict size $ports] ports, $unconstrained without a path on either side; missing [llength $missing] [lrange $missing 0 9]; a path on one side only [llength $one_sided] [lrange $one_sided 0 9]"
    check slack_agree_$mode [expr {![llength $differing] && $compared > 0}] [format \
      "largest difference, hand-off / own (ps): setup %.3f at %s, hold %.3f at %s; over %.1f ps: %d %s" \
      {*}$largest(setup) {*}$largest(hold) $tolerance [llength $differing] [lrange $differing 0 9]]
  }

  block {
    # ROUTED BLOCK
    # Port timing of the routed block at one corner, stated as the model states it: no driving
    # cell, no derate and no uncertainty, clocks propagated from their ports, each data port
    # timed against its own clock at the pin with no external delay. The figures go to a file
    # that the Liberty part compares with.
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    read_db $::env(LLE_RESULTS)/6_final.odb
    read_spef $views/lle_$corner.spef
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    set ::lle_corner $corner
    read_sdc $views/lle_func.sdc
    read_spef $views/lle_$corner.spef

    foreach side {-early -late} {
      set_timing_derate $side 1.0 -cell_delay
      set_timing_derate $side 1.0 -net_delay
      foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_32x46} {
        set_timing_derate $side 1.0 -cell_delay [get_lib_cells */$macro]
      }
    }
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    set timed {}
    dict for {port direction} $ports {
      set clock [port_clock $port]
      if {![compared $port] || $clock eq ""} continue
      if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
      } else {
        set_output_delay 0 -clock $clock [get_ports $port]
      }
      dict set timed $port [list $direction $clock]
    }

    set figures [open $work/block_$corner.txt w]
    foreach clock $clocks {
      set earliest 1e9
      set latest -1e9
      foreach pin [all_registers -clock_pins -clock $clock] {
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
      puts $figures "clock $clock $earliest $latest"
    }
    set untimed {}
    dict for {port entry} $timed {
      lassign $entry direction clock
      set found {}
      foreach side {max min} {
        if {$direction eq "input"} {
          set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1] 0]
        } else {
          set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1] 0]
        }
        if {$path eq ""} break
        lappend found [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}]
      }
      if {[llength $found] < 4} {
        lappend untimed $port
        continue
      }
      lassign $found setup_slack latest hold_slack earliest
      if {$direction eq "input"} {
        set period [get_property [get_clocks $clock] period]
        puts $figures "input $port $clock [expr {$period - $setup_slack}] [expr {-$hold_slack}]"
      } else {
        puts $figures "output $port $clock $latest $earliest"
      }
    }
    close $figures
    check block_ports [expr {![llength $untimed]}] \
      "[expr {[dict size $timed] - [llength $untimed]}] data ports timed at $corner; without a path: [llength $untimed] [lrange $untimed 0 9]"
  }

  liberty {
    # TIMING MODEL
    # Loaded alone in OpenSTA, then read as text for its arcs.
    set library $views/lle_$corner.lib
    sta::redirect_string_begin
    set loaded [expr {![catch { read_liberty $library } message]}]
    set text [sta::redirect_string_end]
    if {!$loaded} { append text "\n$message" }
    set cell [expr {$loaded ? [get_lib_cells -quiet lle_$corner/lle_top] : ""}]
    check liberty_read [expr {$loaded && [llength $cell] && ![llength [warnings $text]]}] \
      "lle_$corner.lib [expr {[llength $cell] ? "has cell lle_top" : "has no cell lle_top"}]; warnings [lrange [warnings $text] 0 4]"

    # Pins and their timing groups, one entry a bit
    set pins {}
    set arcs {}
    set pin ""
    set table ""
    set channel [open $library]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*bus\(} $line]} {
        set pin ""
      } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        dict set pins $pin [dict create direction "" capacitance 0 clock 0]
      } elseif {$pin eq ""} {
        continue
      } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        dict set pins $pin direction $direction
      } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> capacitance]} {
        dict set pins $pin capacitance $capacitance
      } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
        dict set pins $pin clock 1
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
      } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        set key [list $pin $related $type]
        dict set arcs $key {}
      } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
        set index {}
      } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
        set index [split [string map {" " ""} $numbers] ,]
      } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
        if {$table ne ""} {
          dict set arcs $key $table [list $index [split [string map {" " ""} $numbers] ,]]
          set table ""
        }
      }
    }
    close $channel

    set missing [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
    # The model names the supplies as pins without arcs, which the netlist does not.
    set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name] || $name in {VDD VSS}} continue; set name }]
    set turned [lmap name [dict keys $ports] {
      if {![dict exists $pins $name] || [dict get $pins $name direction] eq [dict get $ports $name]} continue
      set name
    }]
    check liberty_pins [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
      "[dict size $pins] pins; missing [lrange $missing 0 9], extra [lrange $extra 0 9], direction differs [lrange $turned 0 9]"

    # The routed block's own figures at this corner
    set block {}
    set channel [open $work/block_$corner.txt]
    while {[gets $channel line] >= 0} {
      dict set block [lindex $line 1] [lrange $line 2 end]
    }
    close $channel

    # Value of a table at one load, by linear interpolation or extrapolation from its ends
    proc lookup {table load} {
      lassign $table index values
      if {[llength $values] == 1} { return [lindex $values 0] }
      set at 0
      while {$at < [llength $index] - 2 && $load > [lindex $index $at+1]} { incr at }
      lassign [lrange $index $at $at+1] x0 x1
      lassign [lrange $values $at $at+1] y0 y1
      return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
    }
    proc worst {arcs key tables load} {
      set value -1e9
      foreach table $tables {
        if {[dict exists $arcs $key $table]} { set value [expr {max($value, [lookup [dict get $arcs $key $table] $load])}] }
      }
      return $value
    }

    # INSERTION DELAY
    set off {}
    set insertion {}
    foreach clock $clocks {
      set earliest [worst $arcs [list $clock "" min_clock_tree_path] cell_rise 0]
      set latest [worst $arcs [list $clock "" max_clock_tree_path] cell_rise 0]
      lassign [dict get $block $clock] block_earliest block_latest
      lappend insertion [format "%s %.1f-%.1f (block %.1f-%.1f)" $clock $earliest $latest $block_earliest $block_latest]
      if {abs($earliest - $block_earliest) > 0.5 || abs($latest - $block_latest) > 0.5} { lappend off $clock }
    }
    check insertion [expr {![llength $off]}] "ps at $corner, rising edge, model (block): [join $insertion {; }]; differing: $off"

    # PORT ARCS
    # Setup and hold against the port's own clock for inputs, clock to output at 10 fF beyond the
    # pin's own capacitance for outputs, held to the block's figures. The model gives one clock
    # to output, the latest; the earliest is recorded beside it.
    set load 10.0
    set input_tolerance 0.5
    set output_tolerance [setting LLE_OUTPUT_TOLERANCE_PS 2.0]
    set absent {}
    set disagree {}
    set worst_input 0.0
    set worst_output 0.0
    set spread 0.0
    set output_differences {}
    set samples {rx_data0[5] rx_valid2 tx_ready tx_data0[5] tx_valid cap_data[0] cap_data[255] cap_ready ring_in_data[3] ring_out_data[3]}
    set sample_lines {}
    dict for {port direction} $ports {
      set clock [port_clock $port]
      if {![compared $port] || $clock eq ""} continue
      if {![dict exists $block $port]} {
        lappend absent "$port (block)"
        continue
      }
      lassign [dict get $block $port] block_clock block_first block_second
      if {$direction eq "input"} {
        set setup_key [list $port $clock setup_rising]
        set hold_key [list $port $clock hold_rising]
        if {![dict exists $arcs $setup_key] || ![dict exists $arcs $hold_key]} {
          lappend absent $port
          continue
        }
        set setup [worst $arcs $setup_key {rise_constraint fall_constraint} 0]
        set hold [worst $arcs $hold_key {rise_constraint fall_constraint} 0]
        set difference [expr {max(abs($setup - $block_first), abs($hold - $block_second))}]
        set worst_input [expr {max($worst_input, $difference)}]
        if {$difference > $input_tolerance} { lappend disagree $port }
        if {$port in $samples} {
          lappend sample_lines [format "%-16s %-9s setup %7.1f / %7.1f   hold %7.1f / %7.1f" \
            $port $clock $setup $block_first $hold $block_second]
        }
      } else {
        set key [list $port $clock rising_edge]
        if {![dict exists $arcs $key]} {
          lappend absent $port
          continue
        }
        set delay [worst $arcs $key {cell_rise cell_fall} [expr {$load + [dict get $pins $port capacitance]}]]
        set difference [expr {abs($delay - $block_first)}]
        set worst_output [expr {max($worst_output, $difference)}]
        set spread [expr {max($spread, $block_first - $block_second)}]
        if {$difference > $output_tolerance} { lappend disagree $port }
        lappend output_differences [list $port $delay $block_first $difference]
        if {$port in $samples} {
          lappend sample_lines [format "%-16s %-9s clock to output %7.1f / %7.1f   earliest in the block %7.1f" \
            $port $clock $delay $block_first $block_second]
        }
      }
    }
    check arcs [expr {![llength $absent]}] "data ports without their arcs: [llength $absent] [lrange $absent 0 9]"
    check arcs_agree [expr {![llength $disagree]}] \
      [format "largest difference %.2f ps on inputs (limit %.1f), %.2f ps on outputs (limit %.1f); differing: %d %s" \
        $worst_input $input_tolerance $worst_output $output_tolerance [llength $disagree] [lrange $disagree 0 9]]
    puts "NOTE $corner ports, model / routed block (ps):"
    foreach line $sample_lines { puts "NOTE   $line" }
    puts "NOTE $corner largest differences on outputs, model / routed block (ps):"
    foreach entry [lrange [lsort -real -decreasing -index 3 $output_differences] 0 4] {
      puts [format "NOTE   %-16s %7.1f / %7.1f" {*}[lrange $entry 0 2]]
    }
    puts [format "NOTE $corner largest spread of clock to output in the block, latest less earliest: %.1f ps" $spread]
  }
}

finish
