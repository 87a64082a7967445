# HAND-OFF VIEWS
# One corner a session, LLE_VIEW_CORNER: SS reads the WC libraries, TT the typical, FF the BC.
# With several corners loaded, a timing model gets the slow clock-to-output at the fast corner.
set corner $::env(LLE_VIEW_CORNER)
set views $::env(LLE_VIEWS)
foreach library $::env(LLE_VIEW_LIBRARIES) {
  read_liberty $library
}
read_db $::env(LLE_RESULTS)/6_final.odb
read_spef $::env(LLE_RESULTS)/6_final.spef

# The timing model would count the clock ports' driving cell into every arc, so the view is
# written from the functional SDC without its set_driving_cell lines.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(LLE_ROOT)/constraints/lle_func.sdc

write_timing_model -library_name lle_$corner $views/lle_$corner.lib
puts "View lle_$corner.lib written"

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/lle.lef
  write_verilog $views/lle.v
  puts "Views lle.lef and lle.v written"
}
