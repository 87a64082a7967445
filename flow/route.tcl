source $::env(LLE_FLOW)/setup.tcl

# ROUTING LAYERS
# Signal routing on M2 to M7, clocks from M4; M7 keeps the reserved stripes of the power grid step.
set_routing_layers -signal M2-M7 -clock M4-M7

# FANOUT
# In run fourth_pass a placement buffer drove 110 loads over 96 um of routed wire. The global
# route estimate gave its pins 183 ps of slew and sign-off 335 ps, so the repair after global
# route splits every net of more than 100 loads. The cap is the flow's alone; lle_func.sdc has none.
set_max_fanout 100 [current_design]

# SLEW MARGIN
# The global-route estimate rated a detoured 163 um net 29% below its routed extraction (run
# output_buffer_trial), beyond the 25% that a 20% margin leaves. The repair after global route
# keeps 30% clear, and the placement repair keeps config.mk's SLEW_MARGIN.
set ::env(SLEW_MARGIN) 30
