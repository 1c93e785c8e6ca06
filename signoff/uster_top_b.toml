include = ["signoff/uster_top.limits.toml", "signoff/uster_top.bumps.toml"]
design = "design.json"
patience = 4

# The logic checks can be run on the repaired database ahead of its route, with -D layout=repaired.
[vars]
layout = "stepping_b"

# Stepping B is proved equal to the base revision's final netlist, which already holds the scan
# chains, so equivalence compares them too.
[files]
synth = "build/uster_top/final/final.v"
odb = "build/uster_top/stepping_b/$layout.odb"
gds = "build/uster_top/stepping_b/stepping_b.gds"

[[mode]]
name = "func"
sdc = ["constraints/uster_top_b.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uster_top_b.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "uster_part"
lef = "build/uster_part/stepping_b/uster_part.lef"
gds = "build/uster_part/stepping_b/stepping_b.gds"
lib = { slow = "build/uster_part/stepping_b/uster_part_slow.lib", typical = "build/uster_part/stepping_b/uster_part_typical.lib", fast = "build/uster_part/stepping_b/uster_part_fast.lib" }
# the partition's Stepping B sign-off (make signoff-b-part), for its power and the levels check
report = "build/signoff/stepping_b/uster_part/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are swapped in and stitched by location in the flow, and the base netlist holds them"

# The ECO adds and resizes cells only: the base's cells keep their places, and its clock tree,
# pins and outline stay as they are.
[frozen]
start = "build/uster_top/final/final.odb"
keep = ["logic", "pins", "outline", "clock_tree", "placement"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
reason = "outside reset pins, each into its own reset synchronizer"

# the register bridge's four-phase handshake (the plan's clocks section): each handshake signal
# crosses through a lib_sync2, and the command and read data are held while the other side takes them
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_busy", "u_bridge.core_done", "u_bridge.request"]
reason = "handshake: request into clk, busy and done into mgmt_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_we", "u_bridge.held_addr", "u_bridge.held_wdata"]
reason = "command held on mgmt_clk from acceptance until the handshake ends; clk loads it only once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
reason = "read data held on clk from done until the request falls; mgmt_clk loads reg_rdata only once its synchronized done is seen"

[power]
mode = "func"
workload = "test=workload"

# Ports without a budget in the specification (clocks, resets, scan), and every port in shift
# mode, are driven and loaded like the budgeted ones.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The ECO may add, resize and move up to 3% of the base's placed cells. The base is the
# [frozen] start, whose count is the final layout's less the cells added plus those removed.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved + cells_removed"

[[goal]]
figure = "eco_changed_fraction"
value = "(cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 0.03
