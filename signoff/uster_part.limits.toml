# uster_part: one partition of the PFC and ETS scheduler (four ports, eight SRAMs)
kind = "block"
kit = "asap7"

# planned 23,000 cells; the ceiling is twice that
cells = 46000

[limits]
# 3% per rail for the whole block, of which the partition takes 1%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

[power]
macro_mw.fakeregfile_128x64 = 1.2

# outline at RTL freeze: 1.6:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 16400
