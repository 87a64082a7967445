source $::env(LLE_FLOW)/setup.tcl

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well apart from the
# registers. Their clock pins are taken off here and hung on the register tree after it is built.
set ::lle_macro_clock_pins {}
foreach instance [[lle_block] getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins [$instance getName]/[[$iterm getMTerm] getName]]
    if {![llength [get_property $pin clocks]]} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    lappend ::lle_macro_clock_pins [list [$instance getName] [[$iterm getMTerm] getName] [$net getName] $clock]
    $iterm disconnect
  }
}
if {![llength $::lle_macro_clock_pins]} {
  utl::error FLW 921 "no macro clock pin found"
}
puts "Macro clock pins: [llength $::lle_macro_clock_pins] taken off before the tree"
