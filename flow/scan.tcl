source $::env(LLE_FLOW)/setup.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# SCAN FLOP SWAP
# scan_replace crashes on ASAP7, so each DFFHQNxN becomes the SDFHxN of its own flavour here, on
# the synthesis database alone. In a session that holds the SDC, the exceptions would lose their
# objects with the old instances and be written with their -from clocks only. Instance names
# stay, so 1_synth.sdc still applies.
# SE takes scan_en, and until the chains are stitched SI takes the flop's own D, so the netlist
# does the same with scan_en at either value. The reset synchronizers' flops have an
# asynchronous reset, which no scan flop has, and stay as they are.
set block [lle_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan_en drives no net"
}

set swapped 0
foreach instance [$block getInsts] {
  set name [[$instance getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $name -> drive flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "no SDFHx${drive}_ASAP7_75t_$flavour for [$instance getName]"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$instance findITerm $pin] getNet]
  }
  set instance_name [$instance getName]
  odb::dbInst_destroy $instance

  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flop swap: $swapped flops now SDFH"

write_db $::env(RESULTS_DIR)/1_synth.odb
