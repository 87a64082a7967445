# SHARED QUERIES
proc lle_block {} {
  return [ord::get_db_block]
}

proc lle_instance {name} {
  set instance [[lle_block] findInst $name]
  if {$instance eq "NULL"} {
    utl::error FLW 901 "instance $name not found"
  }
  return $instance
}

# Macros of one master, by instance name.
proc lle_macros {master} {
  set found {}
  foreach instance [[lle_block] getInsts] {
    if {[[$instance getMaster] getName] eq $master} {
      lappend found $instance
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc lle_microns {value} {
  return [expr {double($value) / [[lle_block] getDbUnitsPerMicron]}]
}

proc lle_database_units {value} {
  return [expr {round($value * [[lle_block] getDbUnitsPerMicron])}]
}

proc lle_core {} {
  set core [[lle_block] getCoreArea]
  return [list [lle_microns [$core xMin]] [lle_microns [$core yMin]] [lle_microns [$core xMax]] [lle_microns [$core yMax]]]
}

proc lle_die {} {
  set die [[lle_block] getDieArea]
  return [list [lle_microns [$die xMin]] [lle_microns [$die yMin]] [lle_microns [$die xMax]] [lle_microns [$die yMax]]]
}

# LANE BANDS
# Lane N's band is a quarter of the west edge, lane 0 at the north. Its two elastic-buffer macros
# stand stacked at the band's middle, flush with the west edge of the core.
set ::lle_regfile_height 16.8
set ::lle_regfile_width 6.08

proc lle_band {lane} {
  lassign [lle_die] left bottom right top
  set height [expr {($top - $bottom) / 4.0}]
  set band_top [expr {$top - $lane * $height}]
  return [list [expr {$band_top - $height}] $band_top]
}

proc lle_band_middle {lane} {
  lassign [lle_band $lane] bottom top
  return [expr {($bottom + $top) / 2.0}]
}
