source $::env(LLE_FLOW)/setup.tcl
set database $::env(RESULTS_DIR)/3_3_place_gp.odb
read_db $database
set block [lle_block]

# The driver of a net: {port NAME}, {pin ITERM} or {}
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

# CLOCK DOMAINS
# Each CLK net is followed back through buffers and clock gates to its port. An inverter or any
# other cell on the way stops the stage, since a chain must not mix edges.
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} { return $driver }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$instance findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$instance findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# The first clock gate behind a CLK net, or {} for a flop on the ungated tree
proc clock_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} { return "" }
    set instance [$driver getInst]
    if {[string match ICG* [[$instance getMaster] getName]]} { return [$instance getName] }
    set net [[$instance findITerm A] getNet]
  }
  return ""
}

set roots [dict create]
set gates [dict create]
set domain_flops [dict create]
set flop_count 0
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} continue
  incr flop_count
  set clock_net [[$instance findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 921 "[$instance getName] has no clock"
  }
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
    dict set gates $clock_net [clock_gate $clock_net]
  }
  set clock [dict get $roots $clock_net]
  if {$clock ni $clock_ports} {
    utl::error FLW 922 "[$instance getName]: clock net [$clock_net getName] does not lead back to a clock port through buffers and clock gates"
  }
  lassign [$instance getLocation] x y
  dict lappend domain_flops $clock [list [lle_microns $x] [lle_microns $y] $instance [dict get $gates $clock_net]]
}
foreach clock $clock_ports {
  if {![dict exists $domain_flops $clock]} {
    utl::error FLW 923 "no scan flop on $clock"
  }
}

# SYNCHRONIZER FIRST STAGES
# A synchronizer flop (NAME.stage[i]) is a first stage when its D does not come, through
# buffers and inverters, from another flop of the same synchronizer. A multi-bit synchronizer
# has as many first-stage flops as bits, so the index alone does not tell them apart.
set first_stages [dict create]
set synchronizers [dict create]
set stage_pattern {^(.+)\.stage\\?\[[0-9]+\\?\]}
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} continue
  if {![regexp $stage_pattern [$instance getName] -> synchronizer]} continue
  set net [[$instance findITerm D] getNet]
  set source ""
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} break
    set source [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} break
    set net [[$source findITerm A] getNet]
    set source ""
  }
  set first 1
  if {$source ne "" && [regexp $stage_pattern [$source getName] -> source_synchronizer]} {
    set first [expr {$source_synchronizer ne $synchronizer}]
  }
  dict lappend synchronizers $synchronizer $first
  if {$first} { dict set first_stages [$instance getName] 1 }
}
dict for {synchronizer stages} $synchronizers {
  if {0 ni $stages || 1 ni $stages} {
    utl::error FLW 924 "synchronizer $synchronizer: [llength $stages] flops, [tcl::mathop::+ {*}$stages] of them first stages"
  }
}

# ORDER BY LOCATION
# A chain climbs the west half of its flops and comes down the east half, so that both of its
# ends lie at the south, where the scan ports are. Each half runs as a serpentine over bands
# about 1.7 flop pitches high, which makes a band's horizontal and vertical steps about equal.
proc serpentine {flops upwards {eastwards 1}} {
  if {[llength $flops] < 2} { return $flops }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set area [expr {max(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ($top - $bottom), 1.0)}]
  set band_height [expr {max(1.7 * sqrt($area / [llength $flops]), 0.27)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set band [expr {int($upwards ? ($y - $bottom) / $band_height : ($top - $y) / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 == $eastwards ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc chain_order {flops} {
  set flops [lsort -real -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 $half-1] 1] [serpentine [lrange $flops $half end] 0]]
}

# GATE GROUPS
# A scan hop between flops behind two different clock gates spans two branches of the tree, and
# after clock tree synthesis their skew costs hold buffers even on a hop of a micron. A chain
# therefore visits the flops of one clock gate together, in a serpentine over their own area,
# and the balance of the chains splits at most one group at each cut. The ungated flops of a
# domain are cut into tiles of at most 64 by halving the longer side, so that the path can take
# them between the gated groups that lie around them.
proc centre {flops} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $flops]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $flops]}]]
}

proc tiles {flops limit} {
  if {[llength $flops] <= $limit} { return [list $flops] }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set flops [lsort -real -index [expr {$width >= $height ? 0 : 1}] $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [tiles [lrange $flops 0 $half-1] $limit] [tiles [lrange $flops $half end] $limit]]
}

proc gate_groups {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set units {}
  dict for {gate members} $groups {
    if {$gate eq ""} {
      lappend units {*}[tiles $members 64]
    } else {
      lappend units $members
    }
  }
  return $units
}

# A path from a point through whole groups. The next group is the one that can be entered
# nearest to the end of the path so far, by a serpentine up or down that starts at its west or
# east side.
proc group_path {units x y} {
  set candidates [lmap unit $units {
    list [serpentine $unit 1 1] [serpentine $unit 1 0] [serpentine $unit 0 1] [serpentine $unit 0 0]
  }]
  set path {}
  while {[llength $candidates]} {
    set nearest ""
    set index 0
    foreach orders $candidates {
      foreach order $orders {
        lassign [lindex $order 0] first_x first_y
        set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set chosen $index
          set chosen_order $order
        }
      }
      incr index
    }
    lappend path {*}$chosen_order
    lassign [lindex $chosen_order end] x y
    set candidates [lreplace $candidates $chosen $chosen]
  }
  return $path
}

# As chain_order, the groups whose centres lie west take the way up from scan_in and the others
# the way down to scan_out. A chain behind one clock gate keeps the plain order.
proc grouped_chain_order {flops input_pin output_pin} {
  if {[llength [lsort -unique [lmap flop $flops {lindex $flop 3}]]] < 2} {
    return [chain_order $flops]
  }
  set units [lsort -real -index 0 [lmap unit [gate_groups $flops] {list {*}[centre $unit] $unit}]]
  set west {}
  set count 0
  while {[llength $units] > 1 && 2 * $count < [llength $flops]} {
    set unit [lindex $units 0 2]
    lappend west $unit
    incr count [llength $unit]
    set units [lrange $units 1 end]
  }
  set east [lmap entry $units {lindex $entry 2}]
  return [concat [group_path $west {*}$input_pin] [lreverse [group_path $east {*}$output_pin]]]
}

proc pin_location {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 927 "no port $name"
  }
  set box [$bterm getBBox]
  return [list [lle_microns [$box xMin]] [lle_microns [$box yMin]]]
}

# CHAINS
# core_clk is cut into 11 chains of near-equal length, in strips from west to east. The strips
# cut the list of groups in the order of their centres, each group's flops from west to east.
set chains {}
set core_flops [dict get $domain_flops core_clk]
set core_chains 11
if {[llength $core_flops] < $core_chains} {
  utl::error FLW 925 "[llength $core_flops] scan flops on core_clk, fewer than $core_chains chains"
}
set core_units [lsort -real -index 0 [lmap unit [gate_groups $core_flops] {list {*}[centre $unit] $unit}]]
set core_flops [concat {*}[lmap entry $core_units {lsort -real -index 0 [lindex $entry 2]}]]
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set first [expr {$strip * [llength $core_flops] / $core_chains}]
  set last [expr {($strip + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [list core_clk [grouped_chain_order [lrange $core_flops $first $last] \
    [pin_location "scan_in\[$strip\]"] [pin_location "scan_out\[$strip\]"]]]
}
set chain_index $core_chains
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  lappend chains [list $clock [grouped_chain_order [dict get $domain_flops $clock] \
    [pin_location "scan_in\[$chain_index\]"] [pin_location "scan_out\[$chain_index\]"]]]
  incr chain_index
}

# A chain must not end on a synchronizer's first stage, whose QN would then reach scan_out with
# no scan mux between. The last flop that is not a first stage moves to the end.
set ordered {}
foreach chain $chains {
  lassign $chain clock flops
  set names [lmap flop $flops {[lindex $flop 2] getName}]
  set index [llength $flops]
  while {$index > 0 && [dict exists $first_stages [lindex $names $index-1]]} {
    incr index -1
  }
  if {$index == 0} {
    utl::error FLW 926 "every flop of a $clock chain is a synchronizer first stage"
  }
  if {$index < [llength $flops]} {
    set moved [lindex $flops $index-1]
    set flops [concat [lreplace $flops $index-1 $index-1] [list $moved]]
  }
  lappend ordered [list $clock $flops]
}
set chains $ordered

# STITCH
# scan_in[k] reaches the first SI and the last QN reaches scan_out[k] through a port buffer
# each, placed at its pin for detailed placement to legalize. The stage can run again on its
# own result: buffers are found by name and every SI is set afresh, so the same chains result.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  utl::error FLW 931 "no BUFx2_ASAP7_75t_L for the scan port buffers"
}
set core [$block getCoreArea]

proc port_buffer {name bterm} {
  global block buffer_master core
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} { return $buffer }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne $net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 927 "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

set chain_list {}
set chain_index 0
set stitched 0
foreach chain $chains {
  lassign $chain clock flops

  # Scan input buffer
  set input_net [port_net "scan_in\[$chain_index\]"]
  set input_buffer [port_buffer scan_in_buffer_$chain_index [$block findBTerm "scan_in\[$chain_index\]"]]
  foreach iterm [$input_net getITerms] {
    if {[$iterm getInst] ne $input_buffer} {
      utl::error FLW 928 "scan_in\[$chain_index\] drives [[$iterm getInst] getName] besides its buffer"
    }
  }
  connect_pin [$input_buffer findITerm A] $input_net
  set net [[$input_buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_buffered_$chain_index]
    [$input_buffer findITerm Y] connect $net
  }

  # Flops, QN to the next SI
  set position 0
  set length 0.0
  set longest 0.0
  set gate_changes 0
  set previous [lindex $flops 0]
  foreach flop $flops {
    set instance [lindex $flop 2]
    connect_pin [$instance findITerm SI] $net
    set net [[$instance findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain_index}_$position]
      [$instance findITerm QN] connect $net
    }
    set hop [expr {abs([lindex $flop 0] - [lindex $previous 0]) + abs([lindex $flop 1] - [lindex $previous 1])}]
    set length [expr {$length + $hop}]
    set longest [expr {max($longest, $hop)}]
    if {[lindex $flop 3] ne [lindex $previous 3]} { incr gate_changes }
    set previous $flop
    lappend chain_list "$chain_index $position [$instance getName] $clock"
    incr position
  }

  # Tie cell off scan_out, then the output buffer
  set output_bterm [$block findBTerm "scan_out\[$chain_index\]"]
  set output_net [port_net "scan_out\[$chain_index\]"]
  set output_buffer [$block findInst scan_out_buffer_$chain_index]
  foreach iterm [$output_net getITerms] {
    set driver [$iterm getInst]
    if {$driver eq $output_buffer} continue
    if {![regexp {^TIE(LO|HI)} [[$driver getMaster] getName]]} {
      utl::error FLW 929 "scan_out\[$chain_index\] is driven by [$driver getName], not by a tie cell"
    }
    $iterm disconnect
    set loaded 0
    foreach tie_iterm [$driver getITerms] {
      if {[$tie_iterm isOutputSignal] && [$tie_iterm getNet] ne "NULL"} { set loaded 1 }
    }
    if {!$loaded} { odb::dbInst_destroy $driver }
  }
  set output_buffer [port_buffer scan_out_buffer_$chain_index $output_bterm]
  connect_pin [$output_buffer findITerm Y] $output_net
  connect_pin [$output_buffer findITerm A] $net

  puts [format "Scan chain %d: %s, %d flops, %.0f um of SI wire, longest step %.1f um, %d changes of clock gate" \
    $chain_index $clock [llength $flops] $length $longest $gate_changes]
  incr stitched [llength $flops]
  incr chain_index
}
if {$stitched != $flop_count} {
  utl::error FLW 930 "$stitched of $flop_count scan flops stitched"
}

# Supply pins of the port buffers
global_connect

# One line a flop: chain, position from scan_in, instance and clock
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file [join $chain_list "\n"]
close $chain_file
write_db $database
puts "Scan chains: $chain_index chains, $stitched flops"
