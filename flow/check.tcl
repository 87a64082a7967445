source $::env(LLE_FLOW)/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl

# One part a session, LLE_CHECK_MODE: floorplan on the floorplan database, then func and shift
# on the placed one, each SDC read as sign-off reads it.
set mode $::env(LLE_CHECK_MODE)
set failures 0

proc result {ok item detail} {
  global failures mode
  if {$ok} {
    puts "PASS $mode/$item: $detail"
  } else {
    puts "FAIL $mode/$item: $detail"
    incr failures
  }
}

# Warnings and errors of the timer in a captured log, one entry a line
proc timer_messages {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {\[(WARNING|ERROR) (STA|ORD|ODB)-\d+\]} $line]} { lappend found [string trim $line] }
    if {[regexp {^(Error|Warning): } $line]} { lappend found [string trim $line] }
  }
  return $found
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl

# MACROS AND GRID
# On the floorplan database only macros and taps are fixed; other cells are unplaced or, like
# tie cells, put beside their loads without legalization. The scratch session drops those, so
# that check_placement and check_power_grid judge macros, taps and straps.
if {$mode eq "floorplan"} {
  read_db $::env(RESULTS_DIR)/2_floorplan.odb
  foreach instance [[lle_block] getInsts] {
    if {![[$instance getMaster] isBlock] && [$instance getPlacementStatus] ne "LOCKED"} {
      odb::dbInst_destroy $instance
    }
  }
  set status [catch {tee -variable placement_log -quiet {check_placement -verbose}} message]
  set messages [timer_messages $placement_log]
  result [expr {$status == 0 && ![llength $messages]}] check_placement "[llength $messages] messages [lrange $messages 0 4] $message"
  foreach net {VDD VSS} {
    set status [catch {tee -variable grid_log -quiet [list check_power_grid -net $net]} message]
    set messages [timer_messages $grid_log]
    result [expr {$status == 0 && ![llength $messages]}] check_power_grid_$net "[llength $messages] messages [lrange $messages 0 4] $message"
  }
  puts "Check $mode done, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# SUPPLY CONNECTIONS
# Every instance's supply pins on VDD and VSS after the last global_connect.
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set loose {}
foreach instance [[lle_block] getInsts] {
  foreach iterm [$instance getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$instance getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $loose]}] global_connect "[llength $loose] supply pins off their net [lrange $loose 0 4]"

# CONSTRAINTS
set sdc [expr {$mode eq "shift" ? $::env(LLE_SHIFT_SDC) : $::env(LLE_FUNC_SDC)}]

# A name that matches nothing is an STA warning: every warning or error of read_sdc fails.
if {[info exists ::env(LLE_SCAN_EN_FREE)]} {
  unset ::env(LLE_SCAN_EN_FREE)
}
set status [catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} message]
set messages [timer_messages $sdc_log]
result [expr {$status == 0 && ![llength $messages]}] read_sdc "[file tail $sdc]: [llength $messages] messages [lrange $messages 0 9] $message"

# Every endpoint constrained, every register clocked: check_setup lists what is not.
# report_checks -unconstrained shows no endpoint that has no path at all, so it is not used.
# The resets alone may lack an input delay: they have no port budget and are bounded by
# set_max_delay.
# In shift, OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the 5,400
# registers behind the clock gates would show as unclocked. check_setup therefore runs with
# scan_en's case analysis taken off again, after read_sdc has been judged above. scan_en then
# needs no input delay, and the functional D pins of scan flops, which shift does not use, may
# be unconstrained (16 of them, fed from the bypassed reset synchronizers); any other
# unconstrained endpoint fails.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set unbudgeted_ports {core_rst_n ring_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  lappend unbudgeted_ports scan_en
}
set status [catch {tee -variable setup_log -quiet {check_setup -verbose}} message]
set messages {}
set listed ""
set unused_data_pins 0
foreach line [split $setup_log "\n"] {
  if {[regexp {input ports missing set_input_delay} $line]} {
    set listed inputs
    continue
  }
  if {$listed eq "inputs" && [regexp {^\s+(\S+)\s*$} $line -> port]} {
    if {$port ni $unbudgeted_ports} { lappend messages "input $port has no input delay" }
    continue
  }
  if {$mode eq "shift" && [regexp {There are \d+ unconstrained endpoints} $line]} {
    set listed endpoints
    continue
  }
  if {$listed eq "endpoints" && [regexp {^\s+(\S+)/D\s*$} $line -> instance_name]} {
    set instance [[lle_block] findInst $instance_name]
    if {$instance eq "NULL"} {
      set instance [[lle_block] findInst [string map {[ \\[ ] \\]} $instance_name]]
    }
    if {$instance ne "NULL" && [string match SDFH* [[$instance getMaster] getName]]} {
      incr unused_data_pins
      continue
    }
  }
  if {$listed eq "endpoints" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend messages "unconstrained endpoint $pin"
    continue
  }
  set listed ""
  if {[llength [timer_messages $line]]} { lappend messages [string trim $line] }
}
result [expr {$status == 0 && ![llength $messages]}] check_setup "[llength $messages] messages [lrange $messages 0 9] $message"
if {$mode eq "shift"} {
  puts "Note shift/check_setup: $unused_data_pins unconstrained scan flop D pins left aside"
}

puts "Check $mode done, $failures failed"
exit [expr {$failures ? 1 : 0}]
