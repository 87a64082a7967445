proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set results [setting LLE_RESULTS $root/build/flow/results/asap7/lle/base]
set database [setting LLE_DB $results/6_final.odb]
set parasitics [setting LLE_PARASITICS $results/6_final.spef]
set work [file normalize [setting LLE_WORK $root/build/own_checks/clock_report]]
set sdc_files [dict create func [setting LLE_FUNC_SDC $root/constraints/lle_func.sdc] \
  shift [setting LLE_SHIFT_SDC $root/constraints/lle_shift.sdc]]

# The requirements' limits; a limit given in the environment replaces one for a test
set max_insertion [setting LLE_MAX_INSERTION_PS 350.0]
set max_skew [setting LLE_MAX_SKEW_PS 80.0]

# Sign-off's bar for ASAP7 registers on port paths, 5% of the period from the clock's mean
set port_offset_pct [setting LLE_PORT_OFFSET_PCT 5.0]

set clock_names {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
set corners {SS FF}

# CORNER SESSION
# One mode and one corner a session, so that no latency mixes corners. The session writes its
# figures as a Tcl dictionary to LLE_SESSION_RESULT; the report below judges them.
if {[info exists ::env(LLE_SESSION)]} {
  lassign $::env(LLE_SESSION) mode corner
  set session_start [clock seconds]
  set libraries [dict get {SS WC_LIB_FILES FF BC_LIB_FILES TT TC_LIB_FILES} $corner]
  foreach library $::env($libraries) {
    read_liberty $library
  }
  read_db $database

  # The flow's variable frees scan_en; sign-off holds it by case analysis.
  unset -nocomplain ::env(LLE_SCAN_EN_FREE)

  # Clock-path slew limits are recorded as the SDC sets them. A limit on clocks without
  # -data_path also binds the clock path.
  set ::clock_slew_limits {}
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    set flags [lsearch -all -inline -glob $args -*]
    set values [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $values 0]
    set clocks {}
    foreach object [concat {*}[lrange $values 1 end]] {
      if {![catch {get_property $object period}]} { lappend clocks [get_name $object] }
    }
    if {"-clock_path" in $flags || ([llength $clocks] && "-data_path" ni $flags)} {
      foreach clock $clocks { dict set ::clock_slew_limits $clock $limit }
    }
    sdc_set_max_transition {*}$args
  }
  set ::clock_tree_built 1
  read_sdc [dict get $sdc_files $mode]

  if {$parasitics eq "placement"} {
    source $root/flow/parasitics.tcl
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_route"} {
    # The global router's guides are kept in the database after 5_1_grt
    source $root/flow/parasitics.tcl
    estimate_parasitics -global_routing
  } else {
    read_spef $parasitics
  }

  # A query of a pin's clocks finds the clock arrivals alone, after which data pins read no
  # arrival until a full search. The full search comes first.
  report_worst_slack -max

  set block [ord::get_db_block]
  set macros {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} { dict set macros [$instance getName] 1 }
  }

  # CLOCK TREES
  # From each clock's source through every cell whose output carries the clock, down to the
  # register and macro clock pins. Cells other than buffers and inverters on the way are the
  # clock gates.
  set figures [dict create mode $mode corner $corner parasitics $parasitics]
  set tree_of {}
  foreach clock $clock_names {
    set source_net [[[$block findBTerm $clock] getNet] getName]
    set queue [list [get_nets $source_net]]
    set tree_pins {}
    set sinks {}
    set gates 0
    set others {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {![sta::is_clock $pin]} continue
        set name [get_full_name $pin]
        if {[dict exists $tree_pins $name]} continue
        dict set tree_pins $name $pin
        set instance [$pin instance]
        set instance_name [get_full_name $instance]
        # The database escapes the brackets of generated names, so macros are told by master.
        if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
          dict set sinks $name macro
          continue
        }
        if {[get_property $pin is_register_clock]} {
          dict set sinks $name register
          continue
        }
        set outputs {}
        foreach output [get_pins -of_objects $instance -filter "direction==output"] {
          if {[sta::is_clock $output]} { lappend outputs $output }
        }
        if {![llength $outputs]} {
          lappend others $name
          continue
        }
        set cell [get_lib_cells -of_objects $instance]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { incr gates }
        foreach output $outputs {
          dict set tree_pins [get_full_name $output] $output
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ni {"" NULL}} { lappend queue $output_net }
        }
      }
    }

    # Arrivals of the rising edge, late, at every sink
    set arrivals {}
    set register_arrivals {}
    set foreign {}
    dict for {name kind} $sinks {
      set pin [dict get $tree_pins $name]
      set clocks [lmap found [get_property $pin clocks] {get_name $found}]
      if {$clocks ne [list $clock]} { lappend foreign "$name ($clocks)" }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend foreign "$name (no arrival)"
        continue
      }
      dict set arrivals $name $arrival
      if {$kind eq "register"} { lappend register_arrivals $arrival }
      dict set tree_of $name $clock
    }

    set registers [llength $register_arrivals]
    set macro_pins [expr {[dict size $arrivals] - $registers}]
    set mean [expr {$registers ? [tcl::mathop::+ {*}$register_arrivals] / $registers : 0.0}]
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $sorted 0 1] earliest_pin earliest
    lassign [lrange $sorted end-1 end] latest_pin latest

    set macro_offsets {}
    dict for {name kind} $sinks {
      if {$kind eq "macro" && [dict exists $arrivals $name]} {
        dict set macro_offsets $name [expr {[dict get $arrivals $name] - $mean}]
      }
    }

    # Slew at every pin of the tree, the source included
    set slews {}
    foreach pin [concat [list [[get_clocks $clock] sources]] [dict values $tree_pins]] {
      dict set slews [get_full_name $pin] [get_property $pin slew_max]
    }
    set sorted_slews [lsort -real -decreasing -stride 2 -index 1 $slews]
    set sink_slew 0.0
    set sink_slew_pin ""
    foreach name [dict keys $sinks] {
      if {[dict get $slews $name] > $sink_slew} {
        set sink_slew [dict get $slews $name]
        set sink_slew_pin $name
      }
    }
    set limit ""
    if {[dict exists $::clock_slew_limits $clock]} {
      set limit [dict get $::clock_slew_limits $clock]
    }

    dict set figures clocks $clock [dict create \
      period [get_property [get_clocks $clock] period] \
      registers $registers macro_pins $macro_pins gates $gates tree_pins [dict size $tree_pins] \
      earliest $earliest earliest_pin $earliest_pin latest $latest latest_pin $latest_pin mean $mean \
      macro_offsets $macro_offsets foreign $foreign others $others \
      slew [lindex $sorted_slews 1] slew_pin [lindex $sorted_slews 0] sink_slew $sink_slew sink_slew_pin $sink_slew_pin \
      slew_limit $limit slews [concat {*}[lmap {name value} $sorted_slews {list $name [format %.1f $value]}]]]
    set register_mean($clock) $mean
    set all_arrivals($clock) $arrivals
    set all_tree_pins($clock) $tree_pins
  }

  # Register and macro clock pins that no tree reaches, and those reached without an arrival
  set sink_pins [all_registers -clock_pins]
  foreach name [dict keys $macros] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
      if {[get_property [$pin liberty_port] is_clock]} { lappend sink_pins $pin }
    }
  }
  set missing {}
  set unreached {}
  foreach pin $sink_pins {
    set name [get_full_name $pin]
    if {[dict exists $tree_of $name]} continue
    lappend missing $name
    set reached 0
    foreach clock $clock_names {
      if {[dict exists $all_tree_pins($clock) $name]} { set reached 1 }
    }
    if {!$reached} { lappend unreached $name }
  }
  dict set figures missing $missing
  dict set figures unreached $unreached

  # PORT GROUPS
  # Registers that launch to a group's outputs or capture from its inputs, with their offset
  # from the mean register arrival of the group's clock.
  set port_groups {
    tx      core_clk {tx_data0[*] tx_data1[*] tx_data2[*] tx_data3[*] tx_valid tx_ready}
    capture core_clk {cap_*}
    lane0   rx_clk0  {rx_data0[*] rx_valid0}
    lane1   rx_clk1  {rx_data1[*] rx_valid1}
    lane2   rx_clk2  {rx_data2[*] rx_valid2}
    lane3   rx_clk3  {rx_data3[*] rx_valid3}
    ring    ring_clk {ring_in_* ring_out_*}
  }
  foreach {group clock patterns} $port_groups {
    set ports [get_ports $patterns]
    set inputs [get_ports -quiet $patterns -filter "direction==input"]
    set outputs [get_ports -quiet $patterns -filter "direction==output"]
    set ends {}
    if {[llength $outputs]} { set ends [concat $ends [get_fanin -to $outputs -startpoints_only -flat]] }
    if {[llength $inputs]} { set ends [concat $ends [get_fanout -from $inputs -endpoints_only -flat]] }
    set instances {}
    foreach end $ends {
      if {[get_property $end is_port]} continue
      dict set instances [get_full_name [$end instance]] 1
    }
    # A clock gate on a port path is no sink of the tree and is counted apart.
    set offsets {}
    set gates 0
    set elsewhere {}
    foreach instance [dict keys $instances] {
      set found ""
      foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction==input"] {
        set name [get_full_name $pin]
        if {[dict exists $all_arrivals($clock) $name]} {
          dict set offsets $instance [expr {[dict get $all_arrivals($clock) $name] - $register_mean($clock)}]
          set found sink
        } elseif {$found eq "" && [dict exists $all_tree_pins($clock) $name]} {
          set found gate
        }
      }
      switch $found {
        gate { incr gates }
        "" { lappend elsewhere $instance }
      }
    }
    set sorted [lsort -real -stride 2 -index 1 $offsets]
    dict set figures groups $group [dict create clock $clock ports [llength $ports] registers [dict size $offsets] \
      gates $gates elsewhere $elsewhere low [lindex $sorted 1] low_register [lindex $sorted 0] \
      high [lindex $sorted end] high_register [lindex $sorted end-1]]
  }

  dict set figures seconds [expr {[clock seconds] - $session_start}]
  set file [open $::env(LLE_SESSION_RESULT) w]
  puts $file $figures
  close $file
  exit 0
}

# REPORT
set failures 0
set items 0
proc result {ok item detail} {
  global failures items
  incr items
  if {$ok} {
    lappend ::lines "PASS $item: $detail"
  } else {
    lappend ::lines "FAIL $item: $detail"
    incr failures
  }
}
set ::lines {}

# A clock-path slew limit in either SDC brings in the shift mode as well.
set modes {func}
set slew_limited 0
dict for {mode sdc} $sdc_files {
  if {![file readable $sdc]} {
    result 0 sdc/$mode "$sdc cannot be read"
    continue
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*set_max_transition\M.*} $text]} { set slew_limited 1 }
}
if {$slew_limited} { lappend modes shift }

# Sessions run side by side, at most four at a time, one per mode and corner. The typical
# corner serves the slew alone.
file mkdir $work
set started [clock seconds]
set sessions {}
foreach mode $modes {
  foreach corner [concat $corners TT] {
    lappend sessions [list $mode $corner]
  }
}

proc start_session {mode corner} {
  global work script
  set ::env(LLE_SESSION) [list $mode $corner]
  set ::env(LLE_SESSION_RESULT) $work/$mode.$corner.tcl
  file delete -force $work/$mode.$corner.tcl
  set log $work/$mode.$corner.log
  set channel [open "|[list [info nameofexecutable] -no_splash -exit $script] >& [list $log]" w]
  unset ::env(LLE_SESSION) ::env(LLE_SESSION_RESULT)
  return $channel
}

set figures {}
set running {}
set waiting $sessions
while {[llength $running] || [llength $waiting]} {
  while {[llength $waiting] && [llength $running] < 4} {
    lassign [lindex $waiting 0] mode corner
    set waiting [lrange $waiting 1 end]
    lappend running [list $mode $corner [start_session $mode $corner]]
  }
  lassign [lindex $running 0] mode corner channel
  set running [lrange $running 1 end]
  set status [catch {close $channel} message]
  set file $work/$mode.$corner.tcl
  if {$status || ![file exists $file]} {
    result 0 session/$mode/$corner "openroad failed, see $work/$mode.$corner.log: [string range $message 0 200]"
    continue
  }
  set channel [open $file]
  dict set figures $mode $corner [read $channel]
  close $channel
}

proc figure {mode corner args} {
  return [dict get $::figures $mode $corner {*}$args]
}

# INSERTION AND SKEW
puts "Clock trees in mode func, late arrival of the rising edge at the clock pins (ps)"
puts "Parasitics: $parasitics"
puts ""
puts [format "%-9s %-3s %6s %6s %6s %6s  %9s %9s %7s %7s  %s" clock cor regs macro gates pins earliest latest skew mean "latest sink"]
foreach clock $clock_names {
  foreach corner $corners {
    if {![dict exists $figures func $corner]} continue
    set tree [figure func $corner clocks $clock]
    dict with tree {
      set skew [expr {$latest - $earliest}]
      puts [format "%-9s %-3s %6d %6d %6d %6d  %9.1f %9.1f %7.1f %7.1f  %s" \
        $clock $corner $registers $macro_pins $gates $tree_pins $earliest $latest $skew $mean $latest_pin]
      result [expr {$registers > 0 && $latest <= $max_insertion}] insertion/$clock/$corner \
        [format "%.1f ps at %s, limit %.0f" $latest $latest_pin $max_insertion]
      result [expr {$registers > 0 && $skew <= $max_skew}] skew/$clock/$corner \
        [format "%.1f ps, %s at %.1f to %s at %.1f, limit %.0f" $skew $earliest_pin $earliest $latest_pin $latest $max_skew]
      set unexpected [concat $foreign $others]
      result [expr {![llength $unexpected]}] sinks/$clock/$corner \
        "[llength $unexpected] sinks on another clock, without arrival or ending the tree elsewhere [lrange $unexpected 0 4]"
    }
  }
}
foreach corner $corners {
  if {![dict exists $figures func $corner]} continue
  set missing [figure func $corner missing]
  result [expr {![llength $missing]}] unclocked/$corner \
    "[llength $missing] register or macro clock pins without a clock arrival from any tree [lrange $missing 0 4]"
}

# MACRO CLOCK PINS
puts ""
puts "Macro clock pins, offset from the mean register arrival of their clock (ps)"
puts ""
puts [format "%-44s %-9s %8s %8s" pin clock SS FF]
foreach clock $clock_names {
  if {![dict exists $figures func SS]} break
  dict for {pin offset} [figure func SS clocks $clock macro_offsets] {
    set fast "-"
    if {[dict exists $figures func FF] && [dict exists [figure func FF clocks $clock macro_offsets] $pin]} {
      set fast [format %.1f [dict get [figure func FF clocks $clock macro_offsets] $pin]]
    }
    puts [format "%-44s %-9s %8.1f %8s" $pin $clock $offset $fast]
  }
}

# PORT GROUPS
puts ""
puts "Registers on port paths, offset from the mean register arrival of their clock (ps)"
puts ""
puts [format "%-8s %-9s %-3s %5s %5s %8s %8s %7s  %s" group clock cor ports regs lowest highest limit "farthest register"]
foreach corner $corners {
  if {![dict exists $figures func $corner]} continue
  dict for {group found} [figure func $corner groups] {
    dict with found {
      set period [figure func $corner clocks $clock period]
      set limit [expr {$port_offset_pct / 100.0 * $period}]
      if {$registers} {
        set far [expr {abs($high) > abs($low) ? $high : $low}]
        set far_register [expr {abs($high) > abs($low) ? $high_register : $low_register}]
        puts [format "%-8s %-9s %-3s %5d %5d %8.1f %8.1f %7.1f  %s" $group $clock $corner $ports $registers $low $high $limit $far_register]
        result [expr {abs($far) <= $limit && ![llength $elsewhere]}] port_offset/$group/$corner \
          [format "%d registers, %.1f to %.1f ps from the mean, limit %.1f (%.0f%% of %.1f), %d clock gates apart, %d cells off the %s tree %s" \
            $registers $low $high $limit $port_offset_pct $period $gates [llength $elsewhere] $clock [lrange $elsewhere 0 4]]
      } else {
        puts [format "%-8s %-9s %-3s %5d %5d" $group $clock $corner $ports 0]
        result 0 port_offset/$group/$corner "no register of $clock found on the group's $ports ports"
      }
    }
  }
}

# CLOCK-PATH SLEW
# A clock's tightest limit in either SDC binds it in every mode and corner.
set slew_limits {}
dict for {mode by_corner} $figures {
  dict for {corner found} $by_corner {
    dict for {clock tree} [dict get $found clocks] {
      set limit [dict get $tree slew_limit]
      if {$limit ne "" && (![dict exists $slew_limits $clock] || $limit < [dict get $slew_limits $clock])} {
        dict set slew_limits $clock $limit
      }
    }
  }
}

puts ""
puts "Largest slew on each clock tree, at any pin and at the register and macro clock pins (ps)"
puts ""
puts [format "%-9s %-5s %-3s %7s %7s %7s  %s" clock mode cor tree sinks limit "largest at any pin, at a sink"]
foreach mode $modes {
  foreach corner [concat $corners TT] {
    if {![dict exists $figures $mode $corner]} continue
    foreach clock $clock_names {
      set tree [figure $mode $corner clocks $clock]
      dict with tree {
        set limit [expr {[dict exists $slew_limits $clock] ? [dict get $slew_limits $clock] : ""}]
        puts [format "%-9s %-5s %-3s %7.1f %7.1f %7s  %s" $clock $mode $corner $slew $sink_slew \
          [expr {$limit eq "" ? "none" : $limit}] "$slew_pin, $sink_slew_pin"]
        if {$limit ne ""} {
          set over {}
          foreach {name value} $slews {
            if {$value <= $limit} break
            lappend over $name $value
          }
          result [expr {![llength $over]}] slew/$clock/$mode/$corner \
            [format "%d pins over %s ps, largest %.1f at %s %s" [expr {[llength $over] / 2}] $limit $slew $slew_pin [lrange $over 2 7]]
        } elseif {$slew_limited} {
          lappend ::lines "NOTE slew/$clock/$mode/$corner: neither SDC limits the clock-path slew of $clock"
        }
      }
    }
  }
}

# In OpenSTA an ICG whose SE is held at 1 passes no clock arrival, so in shift the registers
# behind the gates have none. Their slew is still read, as every pin of the tree has one.
if {$slew_limited} {
  foreach mode $modes {
    foreach corner [concat $corners TT] {
      if {![dict exists $figures $mode $corner]} continue
      set unreached [figure $mode $corner unreached]
      result [expr {![llength $unreached]}] slew_coverage/$mode/$corner \
        "[llength $unreached] register or macro clock pins on no clock tree [lrange $unreached 0 4]"
      set missing [llength [figure $mode $corner missing]]
      if {$mode ne "func" && $missing} {
        lappend ::lines "NOTE arrival/$mode/$corner: $missing register or macro clock pins have no clock arrival in this mode"
      }
    }
  }
} else {
  set largest {}
  foreach corner [concat $corners TT] {
    if {![dict exists $figures func $corner]} continue
    set slews [lmap clock $clock_names {figure func $corner clocks $clock sink_slew}]
    lappend largest [format "%.1f ps at %s" [tcl::mathfunc::max {*}$slews] $corner]
  }
  lappend ::lines "NOTE slew: neither SDC sets set_max_transition -clock_path, so no clock-path slew is judged;\
    largest register or macro clock-pin slew [join $largest {, }]"
}

puts ""
foreach session $sessions {
  lassign $session mode corner
  if {[dict exists $figures $mode $corner]} {
    puts "Session $mode $corner: [figure $mode $corner seconds] s"
  }
}
puts "Run time: [expr {[clock seconds] - $started}] s"
puts ""
foreach line $::lines {
  puts $line
}
puts "clock_report: $items items, $failures failed"
exit [expr {$failures ? 1 : 0}]
