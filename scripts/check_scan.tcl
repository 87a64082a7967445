set results $::env(RESULTS)
set database [file join $results [expr {[info exists ::env(SCAN_DATABASE)] ? $::env(SCAN_DATABASE) : "3_3_place_gp.odb"}]]
set chain_list [file join $results scan_chains.txt]
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  puts "Check scan done, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

if {![file exists $database]} {
  result 0 database "$database is missing"
  finish
}
read_db $database
set block [ord::get_db_block]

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

# Back from a net through the cells whose masters match a pattern, to the first other driver:
# {port NAME inversions}, {pin ITERM inversions} or {}
proc trace_back {net through} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} { return [list $kind $driver $inversions] }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {![regexp $through $master]} { return [list pin $driver $inversions] }
    if {[string match INV* $master]} { incr inversions }
    set net [[$instance findITerm A] getNet]
  }
  return {}
}

proc driver_name {traced} {
  lassign $traced kind driver
  if {$kind eq "pin"} { return "[[$driver getInst] getName]/[[$driver getMTerm] getName]" }
  if {$kind eq "port"} { return $driver }
  return "nothing"
}

set flops {}
set gates {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[string match SDFH* $master]} { lappend flops $instance }
  if {[string match ICG* $master]} { lappend gates $instance }
}

# SCAN ENABLE
# SE of every scan flop and clock gate comes from scan_en through buffers only.
set wrong {}
foreach instance [concat $flops $gates] {
  set net [[$instance findITerm SE] getNet]
  set traced [expr {$net eq "NULL" ? {} : [trace_back $net {^(BUF|HB)}]}]
  if {[lrange $traced 0 1] ne {port scan_en}} {
    lappend wrong "[$instance getName] from [driver_name $traced]"
  }
}
result [expr {[llength $flops] && ![llength $wrong]}] scan_enable \
  "[llength $flops] SDFH and [llength $gates] ICG, [llength $wrong] without scan_en on SE [lrange $wrong 0 4]"

# CLOCK DOMAINS
# Through clock buffers and clock gates to the clock port
set roots [dict create]
proc flop_clock {instance} {
  global roots
  set net [[$instance findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  if {[dict exists $roots $net]} { return [dict get $roots $net] }
  set clock ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { set clock $driver }
    if {$kind ne "pin"} break
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  dict set roots [[$instance findITerm CLK] getNet] $clock
  return $clock
}

# SYNCHRONIZER FIRST STAGES
# A flop NAME.stage[i] whose D does not come, through buffers and inverters, from another flop
# of the same synchronizer
set stage_pattern {^(.+)\.stage\\?\[[0-9]+\\?\]}
set first_stages [dict create]
set synchronizers [dict create]
foreach instance $flops {
  if {![regexp $stage_pattern [$instance getName] -> synchronizer]} continue
  set traced [trace_back [[$instance findITerm D] getNet] {^(BUF|HB|INV)}]
  set first 1
  if {[lindex $traced 0] eq "pin" && [regexp $stage_pattern [[[lindex $traced 1] getInst] getName] -> source]} {
    set first [expr {$source ne $synchronizer}]
  }
  dict lappend synchronizers $synchronizer $first
  if {$first} { dict set first_stages [$instance getName] 1 }
}
set uneven {}
dict for {synchronizer stages} $synchronizers {
  if {0 ni $stages || 1 ni $stages} { lappend uneven $synchronizer }
}
result [expr {[dict size $synchronizers] && ![llength $uneven]}] first_stages \
  "[dict size $first_stages] first-stage flops in [dict size $synchronizers] synchronizers, [llength $uneven] without both a first and a later stage [lrange $uneven 0 4]"

# LINKS
# Each SI and each scan_out is traced back through buffers, delay cells and inverters to a
# scan flop's QN or to scan_in. A link with an odd number of inverters breaks the rule of one
# inversion per stage that the shift simulation expects.
set successors [dict create]
set strange {}
set odd {}
foreach instance $flops {
  set net [[$instance findITerm SI] getNet]
  set traced [expr {$net eq "NULL" ? {} : [trace_back $net {^(BUF|HB|INV)}]}]
  lassign $traced kind driver inversions
  if {$kind eq "port" && [regexp {^scan_in\[[0-9]+\]$} $driver]} {
    dict lappend successors $driver [list flop $instance]
  } elseif {$kind eq "pin" && [string match SDFH* [[[$driver getInst] getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
    dict lappend successors [[$driver getInst] getName] [list flop $instance]
  } else {
    lappend strange "[$instance getName]/SI from [driver_name $traced]"
    continue
  }
  if {$inversions % 2} { lappend odd "[$instance getName]/SI" }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set traced [expr {$net eq "NULL" ? {} : [trace_back $net {^(BUF|HB|INV)}]}]
  lassign $traced kind driver inversions
  if {$kind eq "pin" && [string match SDFH* [[[$driver getInst] getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
    dict lappend successors [[$driver getInst] getName] [list port "scan_out\[$chain\]"]
    if {$inversions % 2} { lappend odd "scan_out\[$chain\]" }
  } else {
    lappend strange "scan_out\[$chain\] from [driver_name $traced]"
  }
}
set forks {}
dict for {driver loads} $successors {
  if {[llength $loads] > 1} { lappend forks "$driver to [llength $loads] scan inputs" }
}
result [expr {![llength $strange] && ![llength $forks]}] scan_links \
  "[llength $strange] SI or scan_out not driven by a scan flop or scan_in [lrange $strange 0 4], [llength $forks] forks [lrange $forks 0 4]"
result [expr {![llength $odd]}] scan_inversions "[llength $odd] links with an odd number of inverters [lrange $odd 0 4]"

# CHAINS
# Walked from scan_in[k] by the links above
proc chain_clock {chain} {
  if {$chain <= 10} { return core_clk }
  if {$chain <= 14} { return rx_clk[expr {$chain - 11}] }
  return ring_clk
}

set chained [dict create]
set walked {}
for {set chain 0} {$chain < 16} {incr chain} {
  set node "scan_in\[$chain\]"
  set members {}
  set clocks {}
  set end ""
  while {[dict exists $successors $node]} {
    lassign [lindex [dict get $successors $node] 0] kind next
    if {$kind eq "port"} {
      set end $next
      break
    }
    set node [$next getName]
    if {[dict exists $chained $node]} {
      set end "a loop at $node"
      break
    }
    dict set chained $node $chain
    lappend members $node
    lappend clocks [flop_clock $next]
  }
  lappend walked $members
  set clocks [lsort -unique $clocks]
  set last [lindex $members end]
  set problems {}
  if {$end ne "scan_out\[$chain\]"} { lappend problems "ends at [expr {$end eq {} ? {an open link} : $end}]" }
  if {![llength $members]} { lappend problems "holds no flop" }
  if {$clocks ne [list [chain_clock $chain]]} { lappend problems "clocks {$clocks}, expected [chain_clock $chain]" }
  if {[dict exists $first_stages $last]} { lappend problems "last flop $last is a synchronizer first stage" }
  result [expr {![llength $problems]}] "chain_$chain" \
    "[llength $members] flops on [join $clocks { }], scan_in\[$chain\] to [expr {$end eq {} ? {nothing} : $end}] [join $problems {, }]"
}

set missing {}
foreach instance $flops {
  if {![dict exists $chained [$instance getName]]} { lappend missing [$instance getName] }
}
result [expr {![llength $missing]}] every_flop_chained \
  "[dict size $chained] of [llength $flops] SDFH in a chain, [llength $missing] in none [lrange $missing 0 4]"

# RESET SYNCHRONIZERS
# Their flops have an asynchronous clear, stay plain and feed no scan input.
set reset_flops {}
set in_chain {}
foreach instance [$block getInsts] {
  if {![regexp {^u_[a-z_]*reset_sync[0-9]*\.(first|second)_stage} [$instance getName]]} continue
  set master [[$instance getMaster] getName]
  if {[[$instance getMaster] getType] ne "CORE"} continue
  if {![string match DFFASR* $master]} {
    if {[string match SDF* $master] || [string match DFF* $master]} { lappend in_chain "[$instance getName] is $master" }
    continue
  }
  lappend reset_flops $instance
  if {[dict exists $successors [$instance getName]]} { lappend in_chain [$instance getName] }
}
result [expr {[llength $reset_flops] == 12 && ![llength $in_chain]}] reset_synchronizers \
  "[llength $reset_flops] asynchronous-clear flops (12 expected), [llength $in_chain] in a chain or swapped [lrange $in_chain 0 4]"

# CHAIN LIST
# The list that the shift simulation reads must name the same flops in the same order.
if {![file exists $chain_list]} {
  result 0 chain_list "$chain_list is missing"
  finish
}
set file [open $chain_list]
set listed {}
set unread {}
foreach line [split [string trim [read $file]] "\n"] {
  if {![regexp {^[0-9]+ [0-9]+ \S+ \S+$} $line]} {
    lappend unread $line
    continue
  }
  lappend listed $line
}
close $file
set expected {}
for {set chain 0} {$chain < 16} {incr chain} {
  set position 0
  foreach name [lindex $walked $chain] {
    lappend expected "$chain $position $name [chain_clock $chain]"
    incr position
  }
}
set differences {}
foreach line $listed want $expected {
  if {$line ne $want} { lappend differences "list {$line}, database {$want}" }
}
result [expr {![llength $unread] && ![llength $differences]}] chain_list \
  "[llength $listed] lines, [llength $unread] unread [lrange $unread 0 1], [llength $differences] differ from the database [lrange $differences 0 1]"

finish
