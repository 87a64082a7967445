source $::env(LLE_FLOW)/setup.tcl

# SUPPLY
# Port buffers and repair buffers come after the grid's global_connect.
global_connect

# SLACK BY CLOCK
# Worst and total negative setup slack of each capture clock at the slow corner, after global
# placement, and of the bounded crossings and resets (the group "path delay").
proc report_clock_slack {corner} {
  foreach name [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay}}] {
    set paths [find_timing_paths -path_delay max -corner $corner -path_group [list $name] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} { set worst "none" }
    puts [format "Slack %s %s: worst %s ps, total negative %.1f ps over %d endpoints" $corner $name $worst $total $failing]
  }
}

report_clock_slack WC
