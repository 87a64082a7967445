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

proc move_inputs {inputs net} {
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
}

# LEAF BUFFERS
# The tree builder left the leaf buffers of the capture entry slices beside their clock gate, 20 to
# 32 um from the registers they drive, and those leaf wires gave up to 74 ps of clock-pin slew at
# TT in run release_1_0. A leaf buffer more than 10 um from the centre of its registers is moved to
# that centre, with the tree builder's dummy load on its net.
set leaf_buffer_reach 10.0

estimate_parasitics -placement
set moved_leaf_buffers 0
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set registers {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[tree_cell_input $iterm]} {
      if {[dummy_load [$iterm getInst]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      set registers {}
      break
    }
    lappend registers [iterm_location $iterm]
  }
  if {![llength $registers]} continue
  set x [expr {[::tcl::mathop::+ {*}[lmap point $registers {lindex $point 0}]] / double([llength $registers])}]
  set y [expr {[::tcl::mathop::+ {*}[lmap point $registers {lindex $point 1}]] / double([llength $registers])}]
  lassign [iterm_location $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_buffer_reach} continue
  foreach instance [concat [list [$driver getInst]] $dummies] {
    $instance setLocation [lle_database_units $x] [lle_database_units $y]
  }
  incr moved_leaf_buffers
}
puts "Leaf buffers moved to their registers: $moved_leaf_buffers"

# LONG LEAF NETS
# In run first_pass the tree left leaf nets behind the capture FIFO's clock gates whose registers
# stood in a column up to 126 um tall, and their clock pins saw up to 78 ps of slew at SS. A leaf
# net whose registers span more than 60 um (half perimeter) is cut along its longer side into
# groups of equal count, one for each 40 um of span. Each group but the one nearest the leaf
# buffer gets a copy of that buffer, fed from the same net, so every register keeps its depth.
# Cutting at 40 um into 30 um groups made the tree later and its skew worse (runs/third_pass).
set leaf_span_limit 60.0
set leaf_group_span 40.0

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

# REGISTER TRUNK
# The tree builder delays each clock's register tree with a chain of delay buffers ahead of its
# root, to meet its latest gated branch. On the placement of run output_buffer_trial it put four
# there, one more than in release_1_2, and the registers on the trunk came 5.5 ps after the
# gated ones. The steps below can delay an early gate but cannot bring a whole trunk forward, so
# the chain loses a buffer at a time while the trunk's registers stay within the early gate
# limit of the gated registers' mean.
set trunk_early_limit 12.0

proc trunk_register_pins {net} {
  set pins {}
  set nets [list $net]
  foreach driver [tree_drivers [$net getName]] {
    lappend nets [$driver getNet]
  }
  foreach leaf $nets {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  return $pins
}

proc register_means {clock trunk} {
  set inside 0.0
  set inside_count 0
  set outside 0.0
  set outside_count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $trunk [get_full_name $pin]]} {
      set inside [expr {$inside + $arrival}]
      incr inside_count
    } else {
      set outside [expr {$outside + $arrival}]
      incr outside_count
    }
  }
  if {!$inside_count || !$outside_count} {
    return {}
  }
  return [list [expr {$inside / $inside_count}] [expr {$outside / $outside_count}]]
}

estimate_parasitics -placement
set trunk_buffers 0
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set root [[lle_block] findInst clkbuf_regs_0_$clock]
  if {$root eq "NULL"} continue
  set trunk [trunk_register_pins [[$root findITerm Y] getNet]]
  while 1 {
    set means [register_means $clock $trunk]
    if {![llength $means]} break
    set delay [[[$root findITerm A] getNet] getFirstOutput]
    if {$delay eq "NULL" || ![string match delaybuf_* [[$delay getInst] getName]]} break
    set delay [$delay getInst]
    set feed [[$delay findITerm A] getNet]
    set net [[$delay findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    move_inputs $loads $feed
    estimate_parasitics -placement
    lassign [register_means $clock $trunk] trunk_mean gated_mean
    if {$trunk_mean < $gated_mean - $trunk_early_limit} {
      move_inputs $loads $net
      estimate_parasitics -placement
      break
    }
    set name [$delay getName]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    puts [format "Register trunk of %s: %s taken out, trunk registers %.1f to %.1f ps, gated registers %.1f ps" \
      $clock $name [lindex $means 0] $trunk_mean $gated_mean]
    incr trunk_buffers
  }
}
global_connect
puts "Register trunk: $trunk_buffers delay buffers taken out"

# MACRO CLOCK PINS
# Each macro clock pin gets a BUFx12f of its own at the pin, fed from the net two levels above
# the earliest leaf buffer within 40 um, so that the pin stands about one buffer stage ahead of
# the registers. Hung straight on the leaf nets in an earlier run, the pins came 17 to 99 ps
# late, with up to 190 ps of slew on the long leaf wires. The pins are hung before the steps
# below, since their buffers' wires load the upper tree nets.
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

set macro_feeds {}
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
  lappend macro_feeds [list $instance_name/$pin_name $clock $buffer]
  incr index
}
global_connect

# LATE LEAVES
# In a trial tree of the sliced capture FIFO, six leaves in the channel west of the south macro
# group hung 65 to 88 um of wire from their branch buffer, and their registers arrived up to 43 ps
# after the core_clk mean at global route, which set both the latest insertion and the skew.
# Taking such leaves onto the net above their branch loaded that net with the long wire and made
# the leaves beside them late instead, and a copy of the branch buffer for the far leaves alone
# gained nothing. So the late leaves of a branch get a buffer of their own, fed one or two levels
# above the branch and placed beside the cell that it skips, so that the feeding net takes one
# more pin and no more wire. Of the two levels the one that brings the leaves nearest the mean is
# kept, and only when no register of the clock arrives more than 2 ps later than before. Leaves
# 17 to 19 ps late on placement read 30 to 35 ps late at global route in run sliced_output_grt,
# hence the limit of 15 ps. Two late branches under one net in the south-west corner each made
# the other's latest register up to 1 ps later and were both refused under a strict guard.
set leaf_late_limit 15.0
set leaf_late_slack 2.0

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
      if {[latest_register_arrival $clock] <= $latest + $leaf_late_slack && abs($offset) < abs($before) &&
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

# EARLY AND LATE CLOCK GATES
# The tree builder balances each gated branch with delay buffers of its own, in steps of one
# buffer. On the placement of run sliced_output_grt the registers behind 11 clock gates came 12 to
# 30 ps before the core_clk mean, and those of one capture entry slice 25 ps after it. A gate
# whose registers arrive more than 12 ps before the mean of its clock gets a BUFx12f in front of
# its clock pin, placed at the gate, and up to three in a row, each kept only while the registers
# stay before the mean. The buffer drives one pin a few microns away, but the gated slice nets
# behind it read 15 ps slower routed than on placement: in run output_buffer_trial a third buffer
# that took the registers of u_capture.g_entry[2].g_slice[2] from 12.9 ps before the mean to
# 1.4 ps after it made them the latest of the block, 35.6 ps after the routed mean. A gate more
# than 12 ps late whose clock pin is the only load of a buffer is fed from that buffer's input
# instead, where that brings its registers nearer the mean.
set gate_early_limit 12.0
set gate_pad_most 3
set ::pad_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc gate_register_pins {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  foreach driver [tree_drivers [[lindex $nets 0] getName]] {
    lappend nets [$driver getNet]
  }
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

proc gate_offset {pins mean} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins] - $mean}]
}

# A buffer in front of an input pin, placed at the pin's cell. The buffer and its net need
# different names: the netlist of run release_1_1 gave both one name, which Verilog forbids.
proc pad_input {input prefix index} {
  set buffer [odb::dbInst_create [lle_block] $::pad_master ${prefix}_buffer_$index]
  $buffer setLocation {*}[[$input getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [lle_block] ${prefix}_$index]
  $net setSigType CLOCK
  set feed [$input getNet]
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input connect $net
  return $buffer
}

proc unpad_input {input buffer} {
  set net [$input getNet]
  set feed [[$buffer findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $feed
}

estimate_parasitics -placement
set gate_pads 0
set gate_bypasses 0
set pad_index 0
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set gates {}
  foreach gate [[lle_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {$clock ni [lmap object [get_property [get_pins [$gate getName]/CLK] clocks] {get_name $object}]} continue
    set pins [gate_register_pins $gate]
    if {[llength $pins]} {
      lappend gates [list $gate $pins]
    }
  }
  if {![llength $gates]} continue

  for {set round 0} {$round < $gate_pad_most} {incr round} {
    set mean [mean_register_arrival $clock]
    set padded {}
    foreach entry $gates {
      lassign $entry gate pins
      set before [gate_offset $pins $mean]
      if {$before >= -$gate_early_limit} continue
      lappend padded [list $gate $pins [pad_input [$gate findITerm CLK] clock_gate_pad $pad_index] $before]
      incr pad_index
      incr gate_pads
    }
    if {![llength $padded]} break

    estimate_parasitics -placement
    set undone 0
    foreach entry $padded {
      lassign $entry gate pins buffer before
      set after [gate_offset $pins $mean]
      if {$after > 0.0} {
        unpad_input [$gate findITerm CLK] $buffer
        incr undone
        continue
      }
      puts [format "Early gate %s: registers %.1f to %.1f ps from the %s mean" \
        [$gate getName] $before $after $clock]
    }
    incr gate_pads -$undone
    if {$undone} {
      estimate_parasitics -placement
    }
  }

  set mean [mean_register_arrival $clock]
  set bypassed {}
  foreach entry $gates {
    lassign $entry gate pins
    set before [gate_offset $pins $mean]
    if {$before <= $gate_early_limit} continue
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} continue
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set feed [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    lappend bypassed [list $gate $pins $clock_pin $net $before]
  }
  if {[llength $bypassed]} {
    estimate_parasitics -placement
    foreach entry $bypassed {
      lassign $entry gate pins clock_pin net before
      set after [gate_offset $pins $mean]
      if {abs($after) < abs($before)} {
        set buffer [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        puts [format "Late gate %s: registers %.1f to %.1f ps from the %s mean" \
          [$gate getName] $before $after $clock]
        incr gate_bypasses
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $net
    }
    estimate_parasitics -placement
  }
}
global_connect
puts "Early gates: $gate_pads buffers added; late gates: $gate_bypasses buffers taken out"

# MACRO CLOCK FEEDS
# The skew limit counts the macro pins, and in run sliced_output_grt they stood 27 to 42 ps ahead
# at global route, about 6 ps further than on placement. A pin more than 20 ps ahead gets a
# BUFx12f in front of its macro buffer, two at most, where that brings it nearer 20 ps ahead.
# Taking the feed one level lower instead hung the buffer's wire on a branch net and made that
# branch's registers 9 ps later (run early_gates_grt). The means are taken again, since the
# steps above moved some registers.
foreach clock [dict keys $means] {
  dict set means $clock [mean_register_arrival $clock]
}
set macro_lead 20.0
set macro_pads 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set padded {}
  foreach feed $macro_feeds {
    lassign $feed pin_name clock buffer
    set before [expr {[pin_arrival $pin_name] - [dict get $means $clock]}]
    if {$before >= -$macro_lead} continue
    set input [$buffer findITerm A]
    lappend padded [list $pin_name $clock $input [pad_input $input macro_clock_pad $pad_index] $before]
    incr pad_index
  }
  if {![llength $padded]} break

  estimate_parasitics -placement
  foreach entry $padded {
    lassign $entry pin_name clock input pad before
    set after [expr {[pin_arrival $pin_name] - [dict get $means $clock]}]
    if {abs($after + $macro_lead) < abs($before + $macro_lead)} {
      incr macro_pads
      continue
    }
    unpad_input $input $pad
  }
}
global_connect
puts "Macro clock buffers: $index, $macro_pads buffers added in front"

estimate_parasitics -placement
foreach feed $macro_feeds {
  lassign $feed pin_name clock buffer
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
