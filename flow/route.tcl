source $::env(LLE_FLOW)/setup.tcl

# ROUTING LAYERS
# Signal routing on M2 to M7, clocks from M4; M7 keeps the reserved stripes of the power grid step.
set_routing_layers -signal M2-M7 -clock M4-M7

# FANOUT
# In run fourth_pass a placement buffer drove 110 loads over 96 um of routed wire. The global
# route estimate gave its pins 183 ps of slew and sign-off 335 ps, so the repair after global
# route splits every net of more than 100 loads. The cap is the flow's alone; lle_func.sdc has none.
set_max_fanout 100 [current_design]
