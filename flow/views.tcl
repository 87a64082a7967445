# HAND-OFF VIEWS
# One view a session, LLE_VIEW: abstract writes the LEF, SS, TT and FF each write the timing
# model of their corner. With several corners loaded, a timing model gets the slow
# clock-to-output at the fast corner.
set view $::env(LLE_VIEW)
set views $::env(LLE_VIEWS)
set results $::env(LLE_RESULTS)

if {$view eq "abstract"} {

  # ABSTRACT
  # The reserved M7 stripes are the database's own obstructions, which keep the block's router
  # out of them. This session removes them and writes no database, so that the abstract leaves
  # the stripes open for the top. Obstructions follow the drawn shapes; -bloat_occupied_layers
  # would block every layer that holds a shape whole, M7 included.
  read_db $results/6_final.odb
  set m7 [[ord::get_db_tech] findLayer M7]
  set stripes 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
      incr stripes
    }
  }
  puts "Reserved M7 stripes opened: $stripes"
  write_abstract_lef $views/logs/lle_drawn.lef

  # PIN ACCESS
  # The abstract obstructs each pin's own wire too, which starts within the pin, and merges
  # shapes closer than its bloat. On the south edge only 16 nm of each pin stays free, under
  # M5's minimum width. Each pin's layer is therefore cut open over the pin's full depth and
  # one spacing to either side of it. No other drawn shape can lie there in a clean layout, so
  # everything else stays blocked.
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set openings {}
  set reach 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
          set opening [list [$box xMin] [expr {[$box yMin] - $spacing}] [$box xMax] [expr {[$box yMax] + $spacing}]]
        } elseif {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
          set opening [list [expr {[$box xMin] - $spacing}] [$box yMin] [expr {[$box xMax] + $spacing}] [$box yMax]]
        } else {
          error "pin [$bterm getName] does not touch the die edge"
        }
        dict lappend openings [$layer getName] $opening
        set reach [expr {max($reach, [$box getDX], [$box getDY])}]
      }
    }
  }

  # Rectangle less an opening, in database units
  proc cut {rectangle opening} {
    lassign $rectangle x0 y0 x1 y1
    lassign $opening cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      return [list $rectangle]
    }
    set pieces {}
    if {$x0 < $cx0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
    set middle0 [expr {max($x0, $cx0)}]
    set middle1 [expr {min($x1, $cx1)}]
    if {$y0 < $cy0} { lappend pieces [list $middle0 $y0 $middle1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $middle0 $cy1 $middle1 $y1] }
    return $pieces
  }

  set input [open $views/logs/lle_drawn.lef]
  set output [open $views/lle.lef w]
  set section ""
  set layer ""
  set cut_rectangles 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obstruction
    } elseif {$section eq "obstruction" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section eq "obstruction" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$section eq "obstruction" && [dict exists $openings $layer]} {
      if {![regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;\s*$} $line -> indent x0 y0 x1 y1]} {
        error "unexpected obstruction line: $line"
      }
      set rectangle [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
      set pieces [list $rectangle]
      if {[lindex $rectangle 0] < $reach || [lindex $rectangle 1] < $reach || \
          [lindex $rectangle 2] > [$die xMax] - $reach || [lindex $rectangle 3] > [$die yMax] - $reach} {
        foreach opening [dict get $openings $layer] {
          set pieces [concat {*}[lmap piece $pieces { cut $piece $opening }]]
        }
      }
      if {$pieces ne [list $rectangle]} { incr cut_rectangles }
      foreach piece $pieces {
        puts $output "$indent[join [lmap value $piece { format %.3f [expr {double($value) / $units}] }] { }] ;"
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  puts "Pin openings: [llength [concat {*}[dict values $openings]]], obstruction rectangles cut: $cut_rectangles"
  puts "View lle.lef written"

} else {

  # TIMING MODEL
  foreach library $::env(LLE_VIEW_LIBRARIES) {
    read_liberty $library
  }
  read_db $results/6_final.odb
  read_spef $views/lle_$view.spef

  # The timing model would count the clock ports' driving cell into every arc, so the view is
  # written from the functional SDC without its set_driving_cell lines.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(LLE_ROOT)/constraints/lle_func.sdc

  # Once the SDC has asked for clock arrivals, the timer keeps each net's reduced model from
  # before the loads were set, so the parasitics are read again.
  read_spef $views/lle_$view.spef

  write_timing_model -library_name lle_$view $views/lle_$view.lib
  puts "View lle_$view.lib written"
}
