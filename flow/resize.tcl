# TEST MODE FANOUT
# The SDC holds test_mode at a constant, and repair_design leaves a constant net alone, so its
# inverters drove 73 loads each with 2.3 ns of slew (run first_pass). The case analysis is taken
# off for this repair only; later stages read the SDC again.
unset_case_analysis [get_ports test_mode]
