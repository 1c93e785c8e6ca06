source [file join [file dirname [info script]] uster_part.shift.sdc]

# Stepping B: hold uncertainty raised to 10 ps, data transition limit lowered to 100 ps; the
# clock path keeps its 80 ps
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 100 [current_design]
