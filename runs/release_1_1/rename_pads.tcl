# RENAME PAD BUFFERS
# Run release_1_1 was built at commit 8e12b35, whose tree step gave each pad buffer the name of
# the net it drives. This renames those buffers in the routed database as commit cb59f58 names
# them, before finish writes the netlist again. No shape, net or connection changes.
read_db $::env(LLE_DATABASE)

set renamed 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[regexp {^(clock_gate_pad|macro_clock_pad)_([0-9]+)$} [$instance getName] -> prefix index]} {
    $instance rename ${prefix}_buffer_$index
    incr renamed
  }
}
puts "Pad buffers renamed: $renamed"

write_db $::env(LLE_DATABASE)
