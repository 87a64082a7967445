source $::env(LLE_FLOW)/setup.tcl

# ROUTING LAYERS
# Signal routing on M2 to M7, clocks from M4; M7 keeps the reserved stripes of the power grid step.
set_routing_layers -signal M2-M7 -clock M4-M7
