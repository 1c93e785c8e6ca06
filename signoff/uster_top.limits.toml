# uster_top: eight partitions, dequeue commit and release return, shared pool, register port
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; the ceiling is twice that
cells = 28000

[limits]
# 3% per rail for the whole block, of which the top takes 2%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "mgmt_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

# arrivals, west edge
[[timing.port]]
name = "arr_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# dequeues, south edge
[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PFC records in, east edge below the notch
[[timing.port]]
name = "pfc_rx_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PFC requests out, east edge below the notch
[[timing.port]]
name = "pfc_tx_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register port on mgmt_clk, north edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The SRAMs lie inside the partitions, which count at the top with the power of their own
# sign-off run, 1.2 mW for each SRAM included there.

# sustained rate of the slowest partition, from the top testbench's workload run
[[goal]]
figure = "bench_arrival_mdesc_per_s"
min = 850

[[goal]]
figure = "bench_dequeue_mdesc_per_s"
min = 850

# outline at RTL freeze: the partitions at their starting utilization, channels and edge margins
[[goal]]
figure = "die_area_um2"
max = 190000
