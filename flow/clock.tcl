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

proc driver_input_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return "NULL"
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [lle_microns $x] [lle_microns $y]]
}

# LONG LEAF NETS
# In run first_pass the tree left leaf nets behind the capture FIFO's clock gates whose registers
# stood in a column up to 126 um tall, and their clock pins saw up to 78 ps of slew at SS. A leaf
# net whose registers span more than 60 um (half perimeter) is cut along its longer side into
# groups of equal count, one for each 40 um of span. Each group but the one nearest the leaf
# buffer gets a copy of that buffer, fed from the same net, so every register keeps its depth.
# Cutting at 40 um into 30 um groups made the tree later and its skew worse (runs/third_pass).
set leaf_span_limit 60.0
set leaf_group_span 40.0

proc tree_cell_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {([regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A") ||
                ([string match ICG* $master] && $pin eq "CLK")}]
}

# The tree builder balances a leaf with a buffer whose output drives nothing. It stays on the
# leaf net and does not make the net a branch.
proc dummy_load {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Nets of every clock's tree, through buffers, inverters and clock gates
proc clock_tree_nets {} {
  set seen [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[lle_block] findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set tree {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![tree_cell_input $iterm]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $tree
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

estimate_parasitics -placement
set long_leaves {}
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[tree_cell_input $iterm]} {
      if {[dummy_load [$iterm getInst]]} continue
      set sinks {}
      break
    }
    lappend sinks [list $iterm {*}[iterm_location $iterm]]
  }
  if {[llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height > $leaf_span_limit} {
    lappend long_leaves [list $net $driver $sinks [expr {$width >= $height ? 1 : 2}] \
      [expr {max($width, $height)}] [worst_sink_slew $net]]
  }
}

set leaf_index 0
set split_leaves {}
foreach leaf $long_leaves {
  lassign $leaf net driver sinks axis span slew
  set groups [expr {int(ceil($span / $leaf_group_span))}]
  if {$groups < 2} continue
  set sinks [lsort -real -index $axis $sinks]
  set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
  set buffer [$driver getInst]
  lassign [iterm_location $driver] driver_x driver_y

  set parts {}
  for {set start 0} {$start < [llength $sinks]} {incr start $size} {
    set part [lrange $sinks $start [expr {$start + $size - 1}]]
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]]] / [llength $part]}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]]] / [llength $part]}]
    lappend parts [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $part]
  }
  set parts [lsort -real -index 0 $parts]

  set leaf_nets [list $net]
  foreach part [lrange $parts 1 end] {
    lassign $part distance x y members
    set copy [odb::dbInst_create [lle_block] [$buffer getMaster] clock_leaf_buffer_$leaf_index]
    $copy setLocation [lle_database_units $x] [lle_database_units $y]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create [lle_block] clock_leaf_$leaf_index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend leaf_nets $copy_net
    incr leaf_index
  }
  lappend split_leaves [list [$net getName] [llength $sinks] $span $slew $leaf_nets]
}
global_connect

estimate_parasitics -placement
foreach leaf $split_leaves {
  lassign $leaf name count span slew leaf_nets
  set after [tcl::mathfunc::max {*}[lmap leaf_net $leaf_nets {worst_sink_slew $leaf_net}]]
  puts [format "Long leaf %s: %d sinks over %.1f um in %d nets, clock pin slew %.1f to %.1f ps at WC" \
    $name $count $span [llength $leaf_nets] $slew $after]
}
puts "Long leaf nets: [llength $split_leaves] split, $leaf_index buffers added"

# LATE LEAVES
# In a trial tree of the sliced capture FIFO, six leaves in the channel west of the south macro
# group hung 65 to 88 um of wire from their branch buffer, and their registers arrived up to 43 ps
# after the core_clk mean at global route, which set both the latest insertion and the skew.
# Taking such leaves onto the net above their branch loaded that net with the long wire and made
# the leaves beside them late instead, and a copy of the branch buffer for the far leaves alone
# gained nothing. So the late leaves of a branch get a buffer of their own, fed one or two levels
# above the branch and placed beside the cell that it skips, so that the feeding net takes one
# more pin and no more wire. Of the two levels the one that brings the leaves nearest the mean is
# kept, and only when no register of the clock arrives later than before.
set leaf_late_limit 20.0

proc leaf_offset {net mean} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set total [expr {$total + [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
    incr count
  }
  return [expr {$total / $count - $mean}]
}

proc latest_register_arrival {clock} {
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc group_offset {inputs mean} {
  set worst 0.0
  foreach input $inputs {
    set offset [leaf_offset [[[$input getInst] findITerm Y] getNet] $mean]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  return $worst
}

proc move_inputs {inputs net} {
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
}

estimate_parasitics -placement
set late_buffers 0
foreach clock_object [all_clocks] {
  set sources [get_property $clock_object sources]
  if {![llength $sources]} continue
  set clock [get_name $clock_object]
  set source_net [[[lle_block] findBTerm [get_full_name [lindex $sources 0]]] getNet]
  set mean [mean_register_arrival $clock]
  set drivers [tree_drivers [$source_net getName]]
  foreach gate [[lle_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {$clock ni [lmap object [get_property [get_pins [$gate getName]/CLK] clocks] {get_name $object}]} continue
    lappend drivers {*}[tree_drivers [[[$gate findITerm GCLK] getNet] getName]]
  }

  # Late leaf inputs by branch net
  set branches [dict create]
  foreach driver $drivers {
    set net [$driver getNet]
    if {![drives_registers $net]} continue
    if {[leaf_offset $net $mean] <= $leaf_late_limit} continue
    set input [[$driver getInst] findITerm A]
    dict lappend branches [[$input getNet] getName] $input
  }

  dict for {branch_name inputs} $branches {
    set branch [[lle_block] findNet $branch_name]
    set feeds {}
    set net $branch
    for {set level 1} {$level <= 2} {incr level} {
      set skipped [$net getFirstOutput]
      set above [driver_input_net $net]
      if {$above eq "NULL"} break
      lappend feeds [list $level $above [$skipped getInst]]
      set net $above
    }
    if {![llength $feeds]} continue

    set before [group_offset $inputs $mean]
    set latest [latest_register_arrival $clock]
    set model [[lindex $inputs 0] getInst]
    set buffer [odb::dbInst_create [lle_block] [$model getMaster] clock_late_buffer_$late_buffers]
    set buffer_net [odb::dbNet_create [lle_block] clock_late_$late_buffers]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $buffer setPlacementStatus PLACED
    move_inputs $inputs $buffer_net

    set best {}
    foreach feed $feeds {
      lassign $feed level above skipped
      $buffer setLocation {*}[$skipped getLocation]
      [$buffer findITerm A] connect $above
      estimate_parasitics -placement
      set offset [group_offset $inputs $mean]
      if {[latest_register_arrival $clock] <= $latest && abs($offset) < abs($before) &&
          ($best eq "" || abs($offset) < abs([lindex $best 1]))} {
        set best [list $feed $offset]
      }
      [$buffer findITerm A] disconnect
    }

    if {$best eq ""} {
      move_inputs $inputs $branch
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      estimate_parasitics -placement
      continue
    }
    lassign [lindex $best 0] level above skipped
    $buffer setLocation {*}[$skipped getLocation]
    [$buffer findITerm A] connect $above
    estimate_parasitics -placement
    puts [format "Late leaves of %s: %d leaves fed %d levels higher, registers %.1f to %.1f ps from the %s mean" \
      $branch_name [llength $inputs] $level $before [lindex $best 1] $clock]
    incr late_buffers
  }
}
global_connect
puts "Late leaves: $late_buffers buffers added"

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
