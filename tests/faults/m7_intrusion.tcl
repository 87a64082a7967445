# A signal wire with a via down to M6 and a VSS strap, both on M7 inside the first reserved stripe
read_db $::env(LLE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]

set stripe ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    set stripe $box
    break
  }
}
if {$stripe eq ""} {
  puts "no M7 blockage to put a wire in"
  exit 1
}
set x [expr {([$stripe xMin] + [$stripe xMax]) / 2 / 64 * 64 + 16}]
set y [expr {[$stripe yMin] + 20000}]

set net [$block findNet core_rst_n]
set encoder [odb::dbWireEncoder]
set wire [$net getWire]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 4000}]
$encoder addTechVia [$tech findVia VIA67]
$encoder end

set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strap $m7 [expr {$x - 300}] [expr {$y + 8000}] [expr {$x + 300}] [expr {$y + 9000}] STRIPE

write_db $::env(LLE_FAULT_DB)
