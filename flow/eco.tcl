source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LLE_FLOW)/setup.tcl
set start_time [clock seconds]

# ROUTED DATABASE
# The stage reads the routed and filled database that do-route copies to 5_route.odb, and writes
# only a list of swaps. flow/eco_apply.tcl makes them on a fresh copy of that database.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set block [lle_block]

# PARASITICS
# flow/extract.tcl extracts the layout in a session of its own. In run third_pass a database
# written after extraction in the same session had 32,324 routing violations and 7 open nets,
# where the router had left none.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LLE_FUNC_SDC)

proc report_eco_timing {when} {
  puts [format "ECO %s: setup WNS %.1f ps TNS %.1f ps at WC, hold WNS %.1f ps TNS %.1f ps at BC" $when \
    [worst_slack -max -corner WC] [total_negative_slack -max -corner WC] \
    [worst_slack -min -corner BC] [total_negative_slack -min -corner BC]]
}

report_eco_timing before
report_checks -path_delay max -corner WC -group_path_count 5 -format end
report_checks -path_delay min -corner BC -group_path_count 5 -format end

set masters_before [dict create]
foreach instance [$block getInsts] {
  dict set masters_before [$instance getName] [[$instance getMaster] getName]
}

# FLAVOURS
# The L, R and SL flavours of a cell share its layout, so a swap between them leaves every wire
# in place. A swap is kept only where outline and pin shapes match.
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

proc flavour_master {master flavour} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

# The resizer's swap move also changes drive strength where it finds a faster cell so. Such a
# cell goes back to its own size in the new flavour, or to its old master if none matches.
proc restore_layouts {} {
  set restored 0
  foreach instance [[lle_block] getInsts] {
    set old [[ord::get_db] findMaster [dict get $::masters_before [$instance getName]]]
    set new [$instance getMaster]
    if {$old eq $new || [same_layout $old $new]} continue
    set target $old
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$new getName] -> flavour]} {
      set twin [flavour_master $old $flavour]
      if {$twin ne "NULL" && [same_layout $old $twin]} {
        set target $twin
      }
    }
    $instance swapMaster $target
    incr restored
  }
  return $restored
}

# SETUP
# The resizer's swaps call back into the global router, which needs its incremental state. Its
# routing is never finished or used.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -sequence vt_swap -setup_margin 5 -verbose
  set restored [restore_layouts]
  puts "ECO setup round $round: $restored swaps taken back to their own size"
  if {$restored == 0} break
}
report_eco_timing "after setup"

# HOLD
# A hold miss is mended by moving cells of its data path to a slower flavour, SL to L and L to R,
# from the endpoint back. Where the data path has no slower flavour left, the buffers of the
# launch clock path are tried next, from the launch register up. A move is kept where hold
# improves and setup at WC stays at 5 ps or above its value before the move, whichever is lower.
set slower [dict create SL L L R]
set hold_swaps 0
set hold_trials 0
set data_drivers {}
set clock_drivers {}
foreach path_end [find_timing_paths -path_delay min -corner BC -slack_max 0.0 \
    -group_path_count 200 -endpoint_path_count 1] {
  # A path's pins run from the endpoint back, and the launch clock pin ends the data path.
  set drivers {}
  set launch_clock 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "input" &&
        [get_property $pin lib_pin_name] in {CLK clk rclk wclk}} {
      set launch_clock 1
    }
    if {[get_property $pin direction] ne "output"} continue
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {$launch_clock} {
      lappend clock_drivers $name
    } else {
      lappend data_drivers $name
    }
  }
}

# A slower flavour drives less, so a swap is kept only while every load of the cell stays
# 10% under Liberty's 320 ps slew limit.
proc loads_slew_clear {instance} {
  foreach iterm [$instance getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 288.0} {
        return 0
      }
    }
  }
  return 1
}

proc try_slower {name} {
  set instance [[lle_block] findInst $name]
  set master [$instance getMaster]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { return }
  if {![dict exists $::slower $flavour]} { return }
  set twin [flavour_master $master [dict get $::slower $flavour]]
  if {$twin eq "NULL" || ![same_layout $master $twin]} { return }

  set hold_before [total_negative_slack -min -corner BC]
  set setup_before [worst_slack -max -corner WC]
  $instance swapMaster $twin
  incr ::hold_trials
  if {[total_negative_slack -min -corner BC] > $hold_before &&
      [worst_slack -max -corner WC] >= min(5.0, $setup_before) && [loads_slew_clear $instance]} {
    incr ::hold_swaps
    puts "ECO hold swap $name: [$master getName] to [$twin getName]"
  } else {
    $instance swapMaster $master
  }
}

foreach name [concat $data_drivers $clock_drivers] {
  if {[worst_slack -min -corner BC] >= 0.0} break
  try_slower $name
}
puts "ECO hold: $hold_swaps of $hold_trials swaps kept"

# SLEW AND CAPACITANCE
# Every pin over its slew limit and every driver over its capacitance limit, at WC and BC, as the
# timer rates them on the ECO's own extraction. A report line that does not parse stops the stage.
proc electrical_misses {} {
  set misses {}
  foreach corner {WC BC} {
    foreach {kind check} {slew -max_slew capacitance -max_capacitance} {
      sta::redirect_string_begin
      report_check_types $check -violators -corner $corner
      set report [sta::redirect_string_end]
      foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^max (slew|capacitance)$|^Pin\s+Limit\s|^-+$} $line]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> \
            pin limit value slack]} {
          utl::error FLW 946 "ECO $kind check at $corner: line not understood: $line"
        }
        lappend misses [list $pin $kind $corner $value $limit]
      }
    }
  }
  return $misses
}

proc miss_pins {misses} {
  set pins {}
  foreach miss $misses {
    dict set pins [lindex $miss 0] 1
  }
  return [dict size $pins]
}

# The cell that drives a pin over its limit, or NULL where a port drives it. The checks print
# names without the database's escapes, so the pin is found through the timer.
proc miss_driver {pin_name} {
  set pin [sta::get_port_pin_error pin $pin_name]
  if {[get_property $pin is_port]} {
    set net [[sta::sta_to_db_port [get_ports $pin_name]] getNet]
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
    set net [$iterm getNet]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  return [$driver getInst]
}

proc misses_of {instance misses} {
  set found {}
  foreach miss $misses {
    if {[miss_driver [lindex $miss 0]] eq $instance} {
      lappend found $miss
    }
  }
  return $found
}

proc worst_ratio {misses} {
  set worst 0.0
  foreach miss $misses {
    lassign $miss pin kind corner value limit
    set worst [expr {max($worst, $value / $limit)}]
  }
  return $worst
}

# The worst slew miss of a list, and that pin's slew now at the worse of the two corners
proc worst_slew_change {misses} {
  set worst {}
  foreach miss $misses {
    lassign $miss pin kind corner value limit
    if {$kind eq "slew" && ($worst eq "" || $value > [lindex $worst 1])} {
      set worst [list $pin $value]
    }
  }
  if {$worst eq ""} {
    return "no slew miss"
  }
  lassign $worst pin value
  set sta_pin [sta::get_port_pin_error pin $pin]
  set now [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
  return [format "%s from %.2f to %.2f ps" $pin $value $now]
}

# A driver steps up to faster flavours of its own layout until its loads are clear. Each step is
# kept while setup at WC stays at 5 ps or above, and hold at BC at 0 ps or above, or else no
# worse than before the step. A larger drive strength has another layout and would need
# placement and routing, which this stage does not do.
set faster [dict create R L L SL]

proc try_faster {instance} {
  set original [$instance getMaster]
  set kept $original
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$original getName] -> flavour]} {
    return 0
  }
  set own [misses_of $instance [electrical_misses]]
  while {[llength $own] && [dict exists $::faster $flavour]} {
    set flavour [dict get $::faster $flavour]
    set twin [flavour_master $original $flavour]
    if {$twin eq "NULL" || ![same_layout $original $twin]} continue
    set setup_before [worst_slack -max -corner WC]
    set hold_before [worst_slack -min -corner BC]
    $instance swapMaster $twin
    set after [misses_of $instance [electrical_misses]]
    if {[worst_slack -max -corner WC] < min(5.0, $setup_before) ||
        [worst_slack -min -corner BC] < min(0.0, $hold_before) ||
        [worst_ratio $after] >= [worst_ratio $own]} {
      $instance swapMaster $kept
      continue
    }
    puts [format "ECO slew swap %s: %s to %s, %s, %d of %d misses left" [$instance getName] \
      [$kept getName] [$twin getName] [worst_slew_change $own] [llength $after] [llength $own]]
    set kept $twin
    set own $after
  }
  return [expr {$kept ne $original}]
}

set misses [electrical_misses]
set slew_limit [sta::max_slew_check_limit]
set capacitance_limit [sta::max_capacitance_check_limit]
if {!($slew_limit > 0.0 && $slew_limit < 1e6 && $capacitance_limit > 0.0 && $capacitance_limit < 1e6)} {
  utl::error FLW 948 "ECO slew: the libraries give no slew or capacitance limit to check"
}
puts [format "ECO slew check: worst slew slack %.2f ps of %.2f, worst capacitance slack %.2f fF of %.2f" \
  [sta::max_slew_check_slack] $slew_limit [sta::max_capacitance_check_slack] $capacitance_limit]
set drivers {}
foreach miss $misses {
  lassign $miss pin kind corner value limit
  set driver [miss_driver $pin]
  set driver_name "a port"
  set clock_pin [sta::is_clock [sta::get_port_pin_error pin $pin]]
  if {$driver ne "NULL"} {
    set driver_name [$driver getName]
    if {!$clock_pin && $driver ni $drivers} {
      lappend drivers $driver
    }
  }
  puts [format "ECO %s miss at %s: %s %.2f, limit %.2f, driven by %s%s" $kind $corner $pin $value \
    $limit $driver_name [expr {$clock_pin ? ", on a clock tree, which this step does not swap" : ""}]]
}
set pins_before [miss_pins $misses]

set slew_swaps 0
foreach driver $drivers {
  incr slew_swaps [try_faster $driver]
}
set misses [electrical_misses]
puts "ECO slew: $pins_before pins over before, [miss_pins $misses] after, $slew_swaps drivers swapped"
foreach miss $misses {
  lassign $miss pin kind corner value limit
  puts [format "ECO %s still over at %s: %s %.2f, limit %.2f" $kind $corner $pin $value $limit]
}
# A pin still over is left to sign-off's electrical check, so that the run goes on to GDS.
if {[llength $misses]} {
  utl::warn FLW 947 "ECO slew: [miss_pins $misses] pins stay over their slew or capacitance limits"
}
report_eco_timing after
report_checks -path_delay max -corner WC -group_path_count 5 -format end
report_checks -path_delay min -corner BC -group_path_count 5 -format end

# SWAPS
# In run third_pass a database written by this session had lost the wires of a net whose cell
# the resizer had tried, so the session writes only the list of swaps.
set swaps {}
foreach instance [$block getInsts] {
  set old [dict get $masters_before [$instance getName]]
  set new [[$instance getMaster] getName]
  if {$old eq $new} continue
  lappend swaps [list [$instance getName] $old $new]
  puts "ECO swap [$instance getName]: $old to $new"
}
set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream

puts [format "ECO list: setup WNS %.1f ps at WC, hold WNS %.1f ps at BC, %d swaps, %d s" \
  [worst_slack -max -corner WC] [worst_slack -min -corner BC] [llength $swaps] \
  [expr {[clock seconds] - $start_time}]]
