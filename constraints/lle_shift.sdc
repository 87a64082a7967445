# Units are the ASAP7 libraries' own, ps and fF.

# CLOCKS
# Scan shift runs every clock at 10 ns.
set core_period 10000.0
set lane_period 10000.0
set ring_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical Liberty view, so they take 10% each way at every corner.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# MODE
# Scan shift holds test_mode at 1, which bypasses the synchronizers and reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Scan shift holds scan_en at 1: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Every port has 30% of its clock's period outside the block.
proc outside_budget {clock} {
  return [expr {0.3 * [get_property [get_clocks $clock] period]}]
}

foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "rx_data$lane\[*\] rx_valid$lane"]
  set_input_delay {*}$outside(rx_clk$lane) -max [outside_budget rx_clk$lane] $lane_inputs
  set_input_delay {*}$outside(rx_clk$lane) -min 0 $lane_inputs
}

set core_inputs [get_ports {tx_ready cap_ready scan_en}]
set core_outputs [get_ports {tx_data0[*] tx_data1[*] tx_data2[*] tx_data3[*] tx_valid cap_data[*] cap_valid cap_last cap_status[*]}]
set_input_delay {*}$outside(core_clk) -max [outside_budget core_clk] $core_inputs
set_input_delay {*}$outside(core_clk) -min 0 $core_inputs
set_output_delay {*}$outside(core_clk) -max [outside_budget core_clk] $core_outputs
set_output_delay {*}$outside(core_clk) -min 0 $core_outputs

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$outside(ring_clk) -max [outside_budget ring_clk] $ring_inputs
set_input_delay {*}$outside(ring_clk) -min 0 $ring_inputs
set_output_delay {*}$outside(ring_clk) -max [outside_budget ring_clk] $ring_outputs
set_output_delay {*}$outside(ring_clk) -min 0 $ring_outputs

# Chains 0 to 10 run on core_clk, 11 to 14 on rx_clk0 to rx_clk3 and 15 on ring_clk.
proc scan_chain_clock {chain} {
  if {$chain <= 10} { return core_clk }
  if {$chain <= 14} { return rx_clk[expr {$chain - 11}] }
  return ring_clk
}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [scan_chain_clock $chain]
  set_input_delay {*}$outside($clock) -max [outside_budget $clock] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside($clock) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside($clock) -max [outside_budget $clock] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
set reset_ports [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 ring_rst_n}]

# The top holds every reset high while shifting. With the reset synchronizers bypassed, a timed
# reset would reach the D pins of 2,140 scan flops over a tree longer than the 800 ps bound, on
# paths that shift never uses.
set_case_analysis 1 $reset_ports

# CROSSINGS
# Crossing registers are found by their clock and by the synchronizer instance names, and a
# pattern that finds none stops the read.
proc crossing_registers {clock pattern} {
  set found {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  if {![llength $found]} { error "no register on $clock matches $pattern" }
  return $found
}

# LANE CROSSINGS
# Each lane's elastic buffer crosses by synchronizer only: two Gray pointer buses and two reset
# copies. In shift the synchronizers are bypassed, so each Gray pointer also reaches the far
# side's binary pointer copy within the cycle, and the reset copies start at the reset ports,
# which are bounded above.
foreach lane {0 1 2 3} {
  set lane_clock rx_clk$lane
  set into_core [concat [crossing_registers core_clk "u_eb$lane.u_*_sync.*"] \
    [crossing_registers core_clk "u_eb$lane.write_binary_at_read*"]]
  set into_lane [concat [crossing_registers $lane_clock "u_eb$lane.u_*_sync.*"] \
    [crossing_registers $lane_clock "u_eb$lane.read_binary_at_write*"]]

  # Gray write pointer into core_clk, by the synchronizer or its bypass. The bound keeps the bits' skew small.
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $lane_clock] -to $into_core
  set_false_path -hold -from [get_clocks $lane_clock] -to $into_core

  # Gray read pointer into the lane clock, by the synchronizer or its bypass. The bound keeps the bits' skew small.
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $into_lane
  set_false_path -hold -from [get_clocks core_clk] -to $into_lane
}

# RING CROSSINGS
# The ring station and the registers meet by handshake: request, acknowledge, core ready and
# the ring reset copy cross through synchronizers, and the request and answer words are held
# until the far side has seen its toggle, so every path between the two is bounded.

# Ring request to core_clk: a toggle through a synchronizer, with the request word held until it is answered.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [crossing_registers core_clk "u_regs.*"]
set_false_path -hold -from [get_clocks ring_clk] -to [crossing_registers core_clk "u_regs.*"]

# Core response to ring_clk: a toggle through a synchronizer, with the response word held until the ring takes it.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [crossing_registers ring_clk "u_ring.*"]
set_false_path -hold -from [get_clocks core_clk] -to [crossing_registers ring_clk "u_ring.*"]
