source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5 (19 ohm/um), where the trees run, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
