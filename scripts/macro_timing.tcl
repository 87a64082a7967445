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
set work [file normalize [setting LLE_WORK $root/build/own_checks/macro_timing]]

set corners {SS FF}
set corner_tags {SS _SS_ FF _FF_}

# The requirements' skew limit per domain, macro clock pins included
set max_skew [setting LLE_MAX_SKEW_PS 80.0]

# Slack beyond this is an unconstrained path, not a figure
set no_path 1e6

proc hold_cell {cell} {
  return [expr {[string match hold* [get_full_name $cell]] || [string match HB* [get_property $cell ref_name]]}]
}

# CORNER SESSION
# One corner a session, so that no latency mixes corners. The session writes its figures as a
# Tcl dictionary to LLE_SESSION_RESULT, and the report below prints and judges them.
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
  read_spef $parasitics

  # A query of a pin's clocks finds the clock arrivals alone, after which data pins read no
  # arrival until a full search. The full search comes first.
  report_worst_slack -max

  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set figures [dict create corner $corner]

  # MACROS
  # Macros are told by their master, since the database escapes the brackets of generated names.
  set macros {}
  set classes {}
  foreach cell [get_cells *] {
    set instance [sta::sta_to_db_inst $cell]
    if {![[$instance getMaster] isBlock]} continue
    lappend macros $cell
    dict set classes [[$instance getMaster] getName] 1
  }

  # LIBRARIES
  # Every standard-cell library must be the session's corner. The macros have a typical view only.
  set wrong {}
  set standard 0
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[dict exists $classes $name]} continue
    incr standard
    if {![string match *[dict get $corner_tags $corner]* $name]} { lappend wrong $name }
  }
  set unlinked {}
  foreach class [dict keys $classes] {
    if {![llength [get_lib_cells -quiet */$class]]} { lappend unlinked $class }
  }
  dict set figures libraries [dict create standard $standard wrong $wrong unlinked $unlinked]

  # REGISTER MEANS
  # Late arrival of the rising edge at the register clock pins of each clock, clock gates and
  # macros left out, as the tree stage and the clock report take it
  set means {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals]} {
      dict set means [get_name $clock] [dict create registers [llength $arrivals] \
        mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        earliest [tcl::mathfunc::min {*}$arrivals] latest [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  dict set figures means $means

  # MACRO CLOCK PINS
  # Arrival and lead over the register mean of the pin's clock. The buffers that drive the pin
  # alone are the macro's own buffer and the pads in front of it. The pads' delay runs from the
  # first one's input to the own buffer's input.
  set pins {}
  foreach cell $macros {
    set instance [sta::sta_to_db_inst $cell]
    set class [[$instance getMaster] getName]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {![get_property [$pin liberty_port] is_clock]} continue
      set port [get_property $pin lib_pin_name]
      set clocks [lmap found [get_property $pin clocks] {get_name $found}]
      set arrival [get_property $pin arrival_max_rise]
      set entry [dict create macro [get_full_name $cell] class $class clocks $clocks]
      if {[llength $clocks] == 1 && [dict exists $means $clocks] &&
          [string is double -strict $arrival] && abs($arrival) < $no_path} {
        dict set entry arrival $arrival
        dict set entry lead [expr {[dict get $means $clocks mean] - $arrival}]
      }

      set chain {}
      set net [[$instance findITerm $port] getNet]
      while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set input [[$driver getInst] findITerm A]
        lappend chain [[$driver getInst] getName]/A
        set net [$input getNet]
      }
      if {[llength $chain] > 1} {
        set pad_delay [expr {[get_property [get_pins [lindex $chain 0]] arrival_max_rise] -
                             [get_property [get_pins [lindex $chain end]] arrival_max_rise]}]
      } else {
        set pad_delay 0.0
      }
      dict set entry own_buffers [llength $chain]
      dict set entry pad_delay $pad_delay
      dict set pins [get_full_name $pin] $entry
    }
  }
  dict set figures pins $pins

  # READ PATHS
  # From a macro clock pin through the macro outputs, the worst path of each kind. The path
  # starts at the output pin, so the clock pin is found by its clock.
  proc worst_end {ends} {
    set worst {}
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) >= $::no_path} continue
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
          [get_name [get_property $end startpoint_clock]]]
      }
    }
    return $worst
  }

  set reads {}
  foreach cell $macros {
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    foreach kind {max min} {
      set ends [find_timing_paths -through $outputs -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
      dict set reads [get_full_name $cell] $kind [worst_end $ends]
    }
  }
  dict set figures reads $reads

  # INPUT PATHS
  # Into the data, address and enable pins, grouped by the macro clock pin that checks them.
  # Along the worst hold path of each input, the delay of the hold cells is summed.
  set inputs {}
  set untimed {}
  set tied {}
  set side_pins {}
  foreach cell $macros {
    set macro [get_full_name $cell]
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {![get_property [$pin liberty_port] is_clock]} { lappend data_pins $pin }
    }
    set seen {}
    foreach kind {max min} {
      set ends [find_timing_paths -to $data_pins -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) >= $no_path} continue
        set endpoint [get_full_name [get_property $end endpoint]]
        set side [get_property [get_property $end endpoint_clock_pin] lib_pin_name]
        dict set seen $endpoint $side
        set key [list $macro $side $kind]
        if {![dict exists $inputs $key] || $slack < [lindex [dict get $inputs $key] 0]} {
          dict set inputs $key [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
        }
        if {$kind eq "min"} {
          set delay 0.0
          set previous ""
          foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output" && [hold_cell [$pin instance]]} {
              set delay [expr {$delay + $arrival - $previous}]
            }
            set previous $arrival
          }
          dict lappend side_pins [list $macro $side] [list $endpoint $slack $delay]
        }
      }
    }
    foreach pin $data_pins {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      set net [get_nets -quiet -of_objects $pin]
      set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction==output"]}]
      set constant 0
      foreach driver $drivers {
        if {[string match TIE* [get_property [$driver instance] ref_name]]} { set constant 1 }
      }
      if {$constant} { lappend tied $name } else { lappend untimed $name }
    }
  }
  dict set figures inputs $inputs
  dict set figures untimed $untimed
  dict set figures tied $tied

  # HOLD CELLS
  # Hold buffers and delay cells in the fan-in of each class's inputs, by the clock pin that
  # checks the inputs. A cell whose fan-out ends at macro pins alone serves only the macros.
  proc cell_area {cell} {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::microns / $::microns}]
  }

  set total_cells 0
  set total_area 0.0
  foreach cell [get_cells *] {
    if {[hold_cell $cell]} {
      incr total_cells
      set total_area [expr {$total_area + [cell_area $cell]}]
    }
  }
  dict set figures hold_total [list $total_cells $total_area]

  set by_side {}
  dict for {key entries} $side_pins {
    lassign $key macro side
    set class [[[sta::sta_to_db_inst [get_cells $macro]] getMaster] getName]
    foreach entry $entries {
      dict lappend by_side [list $class $side] [lindex $entry 0]
    }
  }
  set hold_cells {}
  dict for {key names} $by_side {
    set targets [get_pins $names]
    set starts 0
    foreach start [get_fanin -to $targets -flat -startpoints_only] {
      if {![get_property $start is_port]} { incr starts }
    }
    set count 0
    set area 0.0
    set only 0
    set only_area 0.0
    foreach cell [get_fanin -to $targets -flat -only_cells] {
      if {![hold_cell $cell]} continue
      incr count
      set cell_area [cell_area $cell]
      set area [expr {$area + $cell_area}]
      set outputs [get_pins -of_objects $cell -filter "direction==output"]
      set elsewhere 0
      foreach end [get_fanout -from $outputs -flat -endpoints_only] {
        if {[get_property $end is_port] || ![[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} {
          set elsewhere 1
          break
        }
      }
      if {!$elsewhere} {
        incr only
        set only_area [expr {$only_area + $cell_area}]
      }
    }
    dict set hold_cells $key [dict create inputs [llength $names] starts $starts cells $count area $area only $only only_area $only_area]
  }
  dict set figures hold_cells $hold_cells
  dict set figures side_pins $side_pins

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

proc figure {corner args} {
  return [dict get $::figures $corner {*}$args]
}

proc slack_text {worst} {
  if {$worst eq ""} { return "-" }
  return [format %+.1f [lindex $worst 0]]
}

# LIBRARIES AND MACROS
foreach corner $corners {
  if {![dict exists $figures $corner]} continue
  dict with figures $corner libraries {
    result [expr {$standard > 0 && ![llength $wrong]}] libraries/$corner \
      "$standard standard-cell libraries, [llength $wrong] not of corner $corner [lrange $wrong 0 3]"
    result [expr {![llength $unlinked]}] macro_views/$corner \
      "[llength $unlinked] macro classes without a Liberty cell $unlinked"
  }
  set pin_count [dict size [figure $corner pins]]
  set timed 0
  dict for {pin entry} [figure $corner pins] {
    if {[dict exists $entry lead]} { incr timed }
  }
  result [expr {$pin_count > 0 && $timed == $pin_count}] clock_pins/$corner \
    "$pin_count macro clock pins, $timed with one clock, an arrival and a register mean"
}

# The tables take the macros and pads of the first corner that ran, and the other must have the same pins.
set reference [lindex [dict keys $figures] 0]
if {[dict size $figures] == [llength $corners]} {
  set differ {}
  foreach pin [dict keys [figure [lindex $corners 0] pins]] {
    if {![dict exists $figures [lindex $corners 1] pins $pin]} { lappend differ $pin }
  }
  set counts [lmap corner $corners {dict size [figure $corner pins]}]
  result [expr {![llength $differ] && [lindex $counts 0] == [lindex $counts 1]}] corners_agree \
    "macro clock pins [join $counts " and "] at [join $corners " and "], [llength $differ] of one corner missing at the other"
}
set macro_classes {}
set macro_pins {}
if {$reference ne ""} {
  dict for {pin entry} [figure $reference pins] {
    dict set macro_classes [dict get $entry macro] [dict get $entry class]
    dict lappend macro_pins [dict get $entry macro] $pin
  }
}
result [expr {[dict size $macro_classes] > 0}] macros "[dict size $macro_classes] macros found"

puts "Macro timing in mode func on the routed database (ps)"
puts "Database: $database"
puts "Parasitics: $parasitics"

# LEAD ROOM
# The largest lead that keeps the skew with macros within the limit, with the registers as they are
puts ""
puts "Register clock pins, and the largest lead or lag of a macro clock pin within [format %.0f $max_skew] ps of skew"
puts ""
puts [format "%-9s %-3s %6s %9s %9s %9s %9s %9s" clock cor regs earliest mean latest "max lead" "max lag"]
foreach corner $corners {
  if {![dict exists $figures $corner]} continue
  dict for {clock found} [figure $corner means] {
    dict with found {
      puts [format "%-9s %-3s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner $registers $earliest $mean $latest \
        [expr {$max_skew - ($latest - $mean)}] [expr {$max_skew - ($mean - $earliest)}]]
    }
  }
}

# CLOCK PINS
# Lead is the pin's distance ahead of the register mean of its clock. The lead without pads adds
# back the delay of the pad buffers that the tree stage put in front of the macro's own buffer.
puts ""
puts "Macro clock pins: late arrival, lead over the register mean, pad buffers in front of the pin's own buffer"
puts "and the lead at SS without them"
puts ""
puts [format "%-42s %-18s %-9s %8s %6s %8s %6s %4s %8s" pin class clock "SS arr" lead "FF arr" lead pads "SS bare"]
dict for {macro pins} $macro_pins {
  foreach pin $pins {
    set row {}
    foreach corner $corners {
      if {[dict exists $figures $corner pins $pin lead]} {
        lappend row [format %.1f [figure $corner pins $pin arrival]] [format %.1f [figure $corner pins $pin lead]]
      } else {
        lappend row - -
      }
    }
    set entry [figure $reference pins $pin]
    set pads [expr {[dict get $entry own_buffers] > 0 ? [dict get $entry own_buffers] - 1 : 0}]
    set bare "-"
    if {[dict exists $entry lead]} {
      set bare [format %.1f [expr {[dict get $entry lead] + [dict get $entry pad_delay]}]]
    }
    puts [format "%-42s %-18s %-9s %8s %6s %8s %6s %4d %8s" $pin [dict get $entry class] \
      [join [dict get $entry clocks] ,] {*}$row $pads $bare]
  }
}

# READ AND INPUT PATHS
puts ""
puts "Worst slack of the read paths (macro clock pin through the outputs) and of the input paths"
puts "(into data, address and enable), by the checking clock pin"
puts ""
puts [format "%-36s %-5s %9s %9s %9s %9s  %9s %9s %9s %9s" macro pin "read SS" hold "read FF" hold "input SS" hold "input FF" hold]
dict for {macro pins} $macro_pins {
  foreach pin $pins {
    set side [lindex [split $pin /] end]
    set row {}
    foreach corner $corners {
      if {![dict exists $figures $corner]} {
        lappend row - -
        continue
      }
      foreach kind {max min} {
        set worst [figure $corner reads $macro $kind]
        if {$worst ne "" && [lindex $worst 3] ne [figure $reference pins $pin clocks]} { set worst "" }
        lappend row [slack_text $worst]
      }
    }
    foreach corner $corners {
      foreach kind {max min} {
        set worst ""
        if {[dict exists $figures $corner inputs [list $macro $side $kind]]} {
          set worst [figure $corner inputs [list $macro $side $kind]]
        }
        lappend row [slack_text $worst]
      }
    }
    puts [format "%-36s %-5s %9s %9s %9s %9s  %9s %9s %9s %9s" $macro $side {*}$row]
  }
}

# Every macro has a read path of each kind at each corner and input paths at each clock pin.
foreach corner $corners {
  if {![dict exists $figures $corner]} continue
  set missing {}
  dict for {macro pins} $macro_pins {
    foreach kind {max min} {
      if {[figure $corner reads $macro $kind] eq ""} { lappend missing "$macro read $kind" }
      foreach pin $pins {
        set side [lindex [split $pin /] end]
        if {![dict exists $figures $corner inputs [list $macro $side $kind]]} { lappend missing "$macro/$side input $kind" }
      }
    }
  }
  result [expr {![llength $missing]}] paths/$corner \
    "[llength $missing] read or input paths not found [lrange $missing 0 3]"
  set untimed [figure $corner untimed]
  result [expr {![llength $untimed]}] untimed_inputs/$corner \
    "[llength $untimed] macro inputs without a timed path [lrange $untimed 0 3]"
  set tied [figure $corner tied]
  if {[llength $tied]} {
    lappend lines "NOTE tied_inputs/$corner: [llength $tied] macro inputs tied to a constant [lrange $tied 0 3]"
  }
}

# CLASS SUMMARY
# By class and clock pin: lead range, worst slack of each kind, and the hold cells on the way in
proc class_rows {} {
  set rows {}
  dict for {macro pins} $::macro_pins {
    foreach pin $pins {
      dict lappend rows [list [dict get $::macro_classes $macro] [lindex [split $pin /] end]] [list $macro $pin]
    }
  }
  return [lsort -index 0 -stride 2 $rows]
}

proc range_text {values} {
  if {![llength $values]} { return "-" }
  return [format "%.1f..%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc worst_of {corner members kind table} {
  set worst {}
  foreach member $members {
    lassign $member macro pin
    set side [lindex [split $pin /] end]
    if {$table eq "reads"} {
      set found [figure $corner reads $macro $kind]
      if {$found eq "" || [lindex $found 3] ne [figure $::reference pins $pin clocks]} continue
    } else {
      if {![dict exists $::figures $corner inputs [list $macro $side $kind]]} continue
      set found [figure $corner inputs [list $macro $side $kind]]
    }
    if {$worst eq "" || [lindex $found 0] < [lindex $worst 0]} { set worst $found }
  }
  return $worst
}

puts ""
puts "By class and clock pin (leads and slack in ps, hold cells in the fan-in of the class's inputs)"
puts ""
puts [format "%-18s %-5s %5s %-9s %12s %12s %8s %8s %8s %8s %8s %8s %8s %8s %6s %7s %5s %7s" \
  class pin count clock "lead SS" "lead FF" "read SS" "hold SS" "read FF" "hold FF" "in SS" "hold SS" "in FF" "hold FF" holds area only area]
foreach {key members} [class_rows] {
  lassign $key class side
  set clocks {}
  foreach member $members {
    lappend clocks {*}[figure $reference pins [lindex $member 1] clocks]
  }
  set clocks [lsort -unique $clocks]
  set clock [lindex $clocks 0]
  foreach other $clocks {
    while {![string match $clock* $other]} { set clock [string range $clock 0 end-1] }
  }
  if {[llength $clocks] > 1} { append clock * }
  set leads {}
  foreach corner $corners {
    set values {}
    foreach member $members {
      set pin [lindex $member 1]
      if {[dict exists $figures $corner pins $pin lead]} { lappend values [figure $corner pins $pin lead] }
    }
    lappend leads [range_text $values]
  }
  set slacks {}
  foreach corner $corners {
    foreach kind {max min} {
      lappend slacks [slack_text [expr {[dict exists $figures $corner] ? [worst_of $corner $members $kind reads] : ""}]]
    }
  }
  foreach corner $corners {
    foreach kind {max min} {
      lappend slacks [slack_text [expr {[dict exists $figures $corner] ? [worst_of $corner $members $kind inputs] : ""}]]
    }
  }
  set holds {- - - -}
  if {[dict exists $figures $reference hold_cells $key]} {
    set found [figure $reference hold_cells $key]
    dict with found {
      set holds [list $cells [format %.2f $area] $only [format %.2f $only_area]]
      result [expr {$starts > 0}] fan_in/$class/$side \
        "$inputs inputs, $starts register start points, $cells hold cells ([format %.2f $area] um2), $only of them for macro pins alone"
    }
  } else {
    result 0 fan_in/$class/$side "no input of the class is checked at $side"
  }
  puts [format "%-18s %-5s %5d %-9s %12s %12s %8s %8s %8s %8s %8s %8s %8s %8s %6s %7s %5s %7s" \
    $class $side [llength $members] $clock {*}$leads {*}$slacks {*}$holds]
}

# HOLD CELL DELAY
# The hold cells' share of the worst hold path into each input, at the fast corner. A cell on a
# shared net may be there for another end point, so this bounds what a larger lead saves.
puts ""
puts "Hold cells on the worst hold path of each input at FF: inputs with any, and their delay (ps)"
puts ""
puts [format "%-18s %-5s %7s %7s %8s %8s %8s  %s" class pin inputs "with" median largest "slack" "input with the largest"]
if {[dict exists $figures FF]} {
  set grouped {}
  dict for {key entries} [figure FF side_pins] {
    lassign $key macro side
    dict lappend grouped [list [dict get $macro_classes $macro] $side] {*}$entries
  }
  foreach key [lsort [dict keys $grouped]] {
    set entries [dict get $grouped $key]
    set delayed [lsort -real -index 2 [lsearch -all -inline -index 2 -not -exact -real $entries 0.0]]
    if {[llength $delayed]} {
      set median [lindex $delayed [expr {[llength $delayed] / 2}] 2]
      lassign [lindex $delayed end] largest_pin largest_slack largest
      puts [format "%-18s %-5s %7d %7d %8.1f %8.1f %8.1f  %s" {*}$key [llength $entries] [llength $delayed] \
        $median $largest $largest_slack $largest_pin]
    } else {
      puts [format "%-18s %-5s %7d %7d %8s %8s %8s" {*}$key [llength $entries] 0 - - -]
    }
  }
}

if {[dict exists $figures $reference hold_total]} {
  lassign [figure $reference hold_total] total_cells total_area
  set macro_cells 0
  set macro_area 0.0
  dict for {key found} [figure $reference hold_cells] {
    incr macro_cells [dict get $found cells]
    set macro_area [expr {$macro_area + [dict get $found area]}]
  }
  puts ""
  puts [format "Hold cells in the block: %d (%.2f um2); in the fan-in of macro inputs, by class and pin, %d (%.2f um2, a cell on two fan-ins counts twice)" \
    $total_cells $total_area $macro_cells $macro_area]
}

# SUMMARY
puts ""
foreach corner $corners {
  if {![dict exists $figures $corner]} continue
  set leads {}
  dict for {pin entry} [figure $corner pins] {
    if {[dict exists $entry lead] && [dict get $entry clocks] eq "core_clk"} { lappend leads [dict get $entry lead] }
  }
  set worst {}
  foreach table {reads inputs} {
    foreach kind {max min} {
      set found {}
      if {$table eq "reads"} {
        dict for {macro by_kind} [figure $corner reads] {
          set candidate [dict get $by_kind $kind]
          if {$candidate ne "" && ($found eq "" || [lindex $candidate 0] < [lindex $found 0])} { set found $candidate }
        }
      } else {
        dict for {key candidate} [figure $corner inputs] {
          if {[lindex $key 2] ne $kind} continue
          if {$found eq "" || [lindex $candidate 0] < [lindex $found 0]} { set found $candidate }
        }
      }
      lappend worst [slack_text $found]
    }
  }
  puts [format "Session %s: %s s" $corner [figure $corner seconds]]
  lappend lines [format "SUMMARY %s: %d macros, core_clk lead %s ps, read setup %s hold %s, input setup %s hold %s ps" \
    $corner [dict size $macro_classes] [range_text $leads] {*}$worst]
}
if {[info exists macro_cells]} {
  lappend lines [format "SUMMARY hold cells: %d (%.2f um2) in the fan-in of macro inputs, of %d (%.2f um2) in the block" \
    $macro_cells $macro_area $total_cells $total_area]
}
puts "Run time: [expr {[clock seconds] - $started}] s"
puts ""
foreach line $lines {
  puts $line
}
puts "macro_timing: $items items, $failures failed"
exit [expr {$failures ? 1 : 0}]
