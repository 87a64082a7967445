source $::env(LLE_FLOW)/setup.tcl

# TREE QUERIES
# Arrivals are the slow corner's, at the pins of the built tree with placement parasitics.
proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Buffer outputs of the tree below a clock's source net, not behind a clock gate.
proc tree_drivers {net_name} {
  set drivers {}
  set nets [list [[lle_block] findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set instance [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$instance getMaster] getName]]} continue
      foreach output [$instance getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend drivers $output
        lappend nets [$output getNet]
      }
    }
  }
  return $drivers
}

# A leaf net drives the clock pin of at least one flop.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [lle_microns $x] [lle_microns $y]]
}

# MACRO CLOCK PINS
# Each macro clock pin gets a BUFx12f of its own at the pin, fed from the net two levels above
# the earliest leaf buffer within 40 um, so that the pin stands about one buffer stage ahead of
# the registers. A pin that lands more than 60 ps ahead takes its feed one level lower. Hung
# straight on the leaf nets in an earlier run, the pins came 17 to 99 ps late, with up to
# 190 ps of slew on the long leaf wires.
set macro_reach 40.0
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
estimate_parasitics -placement

set means {}
foreach entry $::lle_macro_clock_pins {
  lassign $entry instance_name pin_name net_name clock
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_register_arrival $clock]
  }
}

proc driver_input_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return "NULL"
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set feeds {}
set index 0
foreach entry $::lle_macro_clock_pins {
  lassign $entry instance_name pin_name net_name clock
  set iterm [[lle_instance $instance_name] findITerm $pin_name]
  lassign [iterm_location $iterm] pin_x pin_y

  set source_port [get_full_name [get_property [get_clocks $clock] sources]]
  set source_net [[[lle_block] findBTerm $source_port] getNet]
  set near {}
  set all {}
  foreach driver [tree_drivers [$source_net getName]] {
    if {![drives_registers [$driver getNet]]} continue
    lassign [iterm_location $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set arrival [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend all [list $distance [$driver getNet]]
    if {$distance <= $macro_reach} {
      lappend near [list $arrival [$driver getNet]]
    }
  }
  if {[llength $near]} {
    set leaf [lindex [lsort -real -index 0 $near] 0 1]
  } elseif {[llength $all]} {
    set leaf [lindex [lsort -real -index 0 $all] 0 1]
  } else {
    utl::error FLW 922 "no leaf net below $source_port for $instance_name/$pin_name"
  }

  set parent [driver_input_net $leaf]
  if {$parent eq "NULL"} {
    set parent $leaf
  }
  set feed [driver_input_net $parent]
  if {$feed eq "NULL"} {
    set feed $parent
  }

  set buffer [odb::dbInst_create [lle_block] $macro_buffer macro_clock_buffer_$index]
  $buffer setLocation [lle_database_units $pin_x] [lle_database_units $pin_y]
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create [lle_block] macro_clock_$index]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  lappend feeds [list $instance_name/$pin_name $clock $buffer $parent]
  incr index
}
global_connect

estimate_parasitics -placement
set lowered 0
foreach feed $feeds {
  lassign $feed pin_name clock buffer parent
  if {[pin_arrival $pin_name] - [dict get $means $clock] >= -60.0} continue
  set input [$buffer findITerm A]
  if {[$input getNet] eq $parent} continue
  $input disconnect
  $input connect $parent
  incr lowered
}
puts "Macro clock buffers: $index, $lowered fed one level lower"

estimate_parasitics -placement
foreach feed $feeds {
  lassign $feed pin_name clock buffer parent
  set arrival [pin_arrival $pin_name]
  puts [format "Macro clock offset %s: %.1f ps at %.1f ps, mean %.1f ps, from %s" $pin_name \
    [expr {$arrival - [dict get $means $clock]}] $arrival [dict get $means $clock] \
    [[[$buffer findITerm A] getNet] getName]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LLE_FUNC_SDC)
estimate_parasitics -placement

# REPAIR
# The hold buffers HB1 to HB4 are free for this repair, though the platform's *xp* pattern bars
# them: BUFx2 alone ran out at 13,021 buffers (RSZ-0060) on the scan and macro inputs.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
