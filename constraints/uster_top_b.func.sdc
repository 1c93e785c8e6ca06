source [file join [file dirname [info script]] uster_top.func.sdc]

# Stepping B: hold uncertainty raised to 10 ps on both clocks, data transition limit lowered to
# 100 ps; the clock paths keep their 80 ps
set_clock_uncertainty -hold 10 [get_clocks {clk mgmt_clk}]
set_max_transition 100 [current_design]
