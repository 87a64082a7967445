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
set sdc [setting LLE_FUNC_SDC $root/constraints/lle_func.sdc]
set work [file normalize [setting LLE_WORK $root/build/own_checks/gray_table]]
set table_file [file normalize [setting LLE_GRAY_RST $root/build/own_checks/gray_table.rst]]
set buffer_rtl $root/rtl/lle_elastic_buffer.sv

# The requirements' limits; a limit given in the environment replaces one for a test
set max_skew [setting LLE_MAX_GRAY_SKEW_PS 150.0]
set max_delay [setting LLE_MAX_GRAY_DELAY_PS 800.0]

set corners {SS FF}

# BUSES
# Every lle_sync of the elastic buffer whose input is a Gray pointer, with its width
set file [open $buffer_rtl]
set text [read $file]
close $file
set pointers {}
foreach {match width instance ports} [regexp -all -inline {lle_sync\s+#\(\.WIDTH\((\d+)\)\)\s+(\w+)\s+\(([^;]*)\);} $text] {
  if {[regexp {\.data_in\s*\((\w*gray\w*)\)} $ports -> signal]} {
    lappend pointers $instance $signal $width
  }
}

# Per lane, the write pointer crosses from rx_clkN into core_clk and the read pointer back.
set buses {}
foreach lane {0 1 2 3} {
  foreach {instance signal width} $pointers {
    set into_core [string match write* $signal]
    set launch_clock [expr {$into_core ? "rx_clk$lane" : "core_clk"}]
    set capture_clock [expr {$into_core ? "core_clk" : "rx_clk$lane"}]
    lappend buses [list u_eb$lane.$signal u_eb$lane.$instance $width $launch_clock $capture_clock]
  }
}

# CORNER SESSION
# One corner a session, so that no latency mixes corners. The session writes its figures as a
# Tcl dictionary to LLE_SESSION_RESULT; the report below judges them.
if {[info exists ::env(LLE_SESSION)]} {
  set corner $::env(LLE_SESSION)
  set session_start [clock seconds]
  set libraries [dict get {SS WC_LIB_FILES FF BC_LIB_FILES} $corner]
  foreach library $::env($libraries) {
    read_liberty $library
  }
  read_db $database

  # The flow's variable frees scan_en; sign-off holds it by case analysis.
  unset -nocomplain ::env(LLE_SCAN_EN_FREE)
  set ::clock_tree_built 1
  read_sdc $sdc

  if {$parasitics eq "placement"} {
    source $root/flow/parasitics.tcl
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }

  # A query of a pin's clocks finds the clock arrivals alone, after which data pins read no
  # arrival until a full search. The full search comes first.
  report_worst_slack -max

  # FIRST STAGES
  # A synchronizer flop is a first stage when its D pin is reached from a register on the launch
  # clock. Its only start point must be one register of that clock.
  set figures [dict create corner $corner]
  foreach bus $buses {
    lassign $bus pointer synchronizer width launch_clock capture_clock
    set bits {}
    set faults {}
    foreach cell [get_cells -quiet $synchronizer.*] {
      set data ""
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] eq "D"} { set data $pin }
      }
      if {$data eq ""} continue
      set starts [get_fanin -to $data -startpoints_only -flat]
      set launches {}
      foreach start_point $starts {
        if {[get_property $start_point is_port]} continue
        if {$launch_clock in [lmap clock [get_property $start_point clocks] {get_name $clock}]} { lappend launches $start_point }
      }
      if {![llength $launches]} continue
      set cell_name [get_full_name $cell]
      if {[llength $starts] != 1} {
        lappend faults "$cell_name has [llength $starts] start points"
        continue
      }
      # Synthesis may merge the pointer's top bit with the binary count's, so the launch register
      # only has to sit in the same elastic buffer. The bit is the first stage's index.
      set launch [lindex $launches 0]
      set register [get_full_name [$launch instance]]
      set buffer [lindex [split $pointer .] 0]
      if {![string match "$buffer.*" $register]} {
        lappend faults "$cell_name is launched by $register, outside $buffer"
        continue
      }
      if {![regexp {\[(\d+)\][^\[]*$} $cell_name -> bit] || $bit >= $width || [dict exists $bits $bit]} {
        lappend faults "$cell_name is no first stage of $width bits, or a second one for its bit"
        continue
      }
      set captured {}
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
          set captured [lmap clock [get_property $pin clocks] {get_name $clock}]
        }
      }
      if {$captured ne [list $capture_clock]} {
        lappend faults "$cell_name is clocked by $captured, not by $capture_clock"
      }

      # Late arrivals; the D pin's arrival counts from the launch clock's source.
      set times [list [get_property $launch arrival_max_rise] [get_property $data arrival_max_rise] \
        [get_property $data arrival_max_fall]]
      if {[lsearch -not -regexp $times {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} {
        lappend faults "$cell_name has no arrival from $register ($times)"
        continue
      }
      lassign $times clock_arrival rise fall
      set arrival [expr {max($rise, $fall)}]
      dict set bits $bit [dict create launch $register capture $cell_name \
        clock_arrival $clock_arrival arrival $arrival delay [expr {$arrival - $clock_arrival}]]
    }
    dict set figures buses $pointer [dict create bits $bits faults $faults]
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
set lines {}
proc result {ok item detail} {
  global failures items lines
  incr items
  lappend lines "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} { incr failures }
}

if {![llength $pointers]} {
  result 0 buses "no lle_sync of a Gray pointer found in $buffer_rtl"
}

# Both corners run side by side.
file mkdir $work
set started [clock seconds]
set sessions {}
foreach corner $corners {
  set ::env(LLE_SESSION) $corner
  set ::env(LLE_SESSION_RESULT) $work/$corner.tcl
  file delete -force $work/$corner.tcl
  set log $work/$corner.log
  set channel [open "|[list [info nameofexecutable] -no_splash -exit $script] >& [list $log]" w]
  lappend sessions [list $corner $channel $log]
}
unset ::env(LLE_SESSION) ::env(LLE_SESSION_RESULT)

set figures {}
foreach session $sessions {
  lassign $session corner channel log
  set status [catch {close $channel} message]
  set file $work/$corner.tcl
  if {$status || ![file exists $file]} {
    result 0 session/$corner "openroad failed, see $log: [string range $message 0 200]"
    continue
  }
  set channel [open $file]
  dict set figures $corner [read $channel]
  close $channel
}

# BITS
puts "Gray pointer buses in mode func: delay from the launch register's clock pin to the first"
puts "synchronizer stage's D pin, and arrival at that pin from the launch clock's source (ps, late)"
puts "Parasitics: $parasitics"
puts ""
puts [format "%-22s %3s  %8s %8s  %8s %8s  %s" bus bit "SS delay" arrival "FF delay" arrival "launch register to first stage"]
set summary {}
foreach bus $buses {
  lassign $bus pointer synchronizer width launch_clock capture_clock
  set rows {}
  foreach corner $corners {
    if {![dict exists $figures $corner]} continue
    set found [dict get $figures $corner buses $pointer]
    set bits [dict get $found bits]
    set faults [dict get $found faults]
    set expected {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend expected $bit }
    set complete [expr {[lsort -integer [dict keys $bits]] eq $expected}]
    result [expr {$complete && ![llength $faults]}] bits/$pointer/$corner \
      "[dict size $bits] of $width bits from $launch_clock into $capture_clock [lrange $faults 0 4]"
    if {![dict size $bits]} continue

    set arrivals [lmap {bit values} $bits {dict get $values arrival}]
    set delays [lmap {bit values} $bits {dict get $values delay}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set largest_delay [tcl::mathfunc::max {*}$delays]
    set largest_arrival [tcl::mathfunc::max {*}$arrivals]
    dict set summary $pointer $corner [list $skew $largest_delay $largest_arrival]
    result [expr {$skew <= $max_skew}] skew/$pointer/$corner [format "%.1f ps bit to bit, limit %.0f" $skew $max_skew]
    result [expr {$largest_delay <= $max_delay}] delay/$pointer/$corner \
      [format "largest %.1f ps from the launch clock pin (arrival %.1f ps from the source), limit %.0f" $largest_delay $largest_arrival $max_delay]
    dict for {bit values} $bits {
      dict set rows $bit $corner $values
    }
  }
  foreach bit [lsort -integer [dict keys $rows]] {
    set cells {}
    set capture ""
    set launch ""
    foreach corner $corners {
      if {[dict exists $rows $bit $corner]} {
        set values [dict get $rows $bit $corner]
        lappend cells [format %8.1f [dict get $values delay]] [format %8.1f [dict get $values arrival]]
        set capture [dict get $values capture]
        set launch [dict get $values launch]
      } else {
        lappend cells [format %8s -] [format %8s -]
      }
    }
    puts [format "%-22s %3d  %s %s  %s %s  %s to %s" "$pointer" $bit {*}$cells $launch $capture]
  }
}

# BUSES
puts ""
puts "Per bus: bit-to-bit skew of the arrivals and largest delay (ps)"
puts ""
puts [format "%-22s %-20s  %7s %7s  %7s %7s" bus crossing "SS skew" delay "FF skew" delay]
foreach bus $buses {
  lassign $bus pointer synchronizer width launch_clock capture_clock
  set cells {}
  foreach corner $corners {
    if {[dict exists $summary $pointer $corner]} {
      lassign [dict get $summary $pointer $corner] skew delay arrival
      lappend cells [format %7.1f $skew] [format %7.1f $delay]
    } else {
      lappend cells [format %7s -] [format %7s -]
    }
  }
  puts [format "%-22s %-20s  %s %s  %s %s" $pointer "$launch_clock > $capture_clock" {*}$cells]
}

# TABLE FOR THE README
file mkdir [file dirname $table_file]
set file [open $table_file w]
puts $file ".. Generated by scripts/gray_table.tcl from [file tail $database] with parasitics from [file tail $parasitics]."
puts $file ""
puts $file ".. list-table:: Gray pointer buses, late arrivals at the first synchronizer stage (ps)"
puts $file "   :header-rows: 1"
puts $file ""
foreach heading {bus crossing "SS skew" "SS largest delay" "FF skew" "FF largest delay"} {
  puts $file "   [expr {$heading eq "bus" ? "* -" : "  -"}] $heading"
}
foreach bus $buses {
  lassign $bus pointer synchronizer width launch_clock capture_clock
  set cells [list "``$pointer``" "``$launch_clock`` to ``$capture_clock``"]
  foreach corner $corners {
    if {[dict exists $summary $pointer $corner]} {
      lassign [dict get $summary $pointer $corner] skew delay arrival
      lappend cells [format %.1f $skew] [format %.1f $delay]
    } else {
      lappend cells "not measured" "not measured"
    }
  }
  set first 1
  foreach cell $cells {
    puts $file "   [expr {$first ? "* -" : "  -"}] $cell"
    set first 0
  }
}
close $file

puts ""
foreach session $sessions {
  set corner [lindex $session 0]
  if {[dict exists $figures $corner]} {
    puts "Session $corner: [dict get $figures $corner seconds] s"
  }
}
puts "Run time: [expr {[clock seconds] - $started}] s"
puts "Table: $table_file"
puts ""
foreach line $lines {
  puts $line
}
puts "gray_table: $items items, $failures failed"
exit [expr {$failures ? 1 : 0}]
