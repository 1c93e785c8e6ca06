set top uster_part
set period 1176
set abc_target_ps 900

# synthesis
set synth_vts {LVT}
set blackboxes {}
set rtl_params {}

# constraints: inputs without an input delay, bounded by a maximum delay instead
set async_inputs {}

# floorplan
set macro_lefs [list $sram_lef]
set macro_libs [list slow [list $sram_lib] typical [list $sram_lib] fast [list $sram_lib]]
set sram_count 8
# The core is the outline of RTL freeze, 1.6:1 at 52% of the netlist then. Later netlists
# change the utilization, not the outline.
set core_size {160.272 100.170}
set target_utilization 0.52
set aspect_ratio 1.6
set core_margin 0.54
set sram_channel 5.0
set sram_halo 1.0
# a tie drives eight of an SRAM's constant pins (40 fF)
set sram_tie_fanout 8
set tap_distance 25
set max_layer M5

# pins, west to east along the south edge, in the order of the sides of the top that they face
set pin_layers {M3 M5}
set pin_tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
set pin_length 0.4
set pin_corner 2.0
set pin_order {
  arr_valid arr_desc* arr_ready arr_drop_valid arr_drop_handle*
  rst_n part_id* cfg_valid cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*
  pool_threshold* pool_usage* rel_valid rel_ready rel_port* rel_priority* rel_length*
  clk scan_en scan_in* scan_out*
  deq_valid deq_ready deq_desc*
  pfc_rx_valid pfc_rx_port* pfc_rx_enable* pfc_rx_time*
  pfc_tx_valid pfc_tx_port* pfc_tx_enable* pfc_tx_xoff* pfc_tx_time*
}

# power grid
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# scan chains by clock port
set scan_groups {clk {0 1 2 3}}
set scan_band 5.0

# placement
set clock_wire_layer M4
set place_density 0.62
set sram_band_height 8.0
set sram_band_density 0.45
set pin_band_height 8.0
set pin_band_density 0.5
# Routability-driven: the first detailed route found its worst tiles where placement had packed
# cells to 87-92% of their area, along the south pins and under the SRAM row.
set place_options {-routability_driven}
set port_buffer BUFx4_ASAP7_75t_L
set repair_buffers_dont_use {}
set max_slew_ps 150
set repair_slew_ps 100
set setup_margin_ps 0
set hold_margin_ps 15

# clock tree: SLVT buffers for short insertion and sharp edges, leaves clustered near their sinks
set max_clock_slew_ps 80
set sram_clock_pins {rclk wclk}
set sram_gate_master ICGx8DC_ASAP7_75t_SL
set sram_pin_buffer BUFx4_ASAP7_75t_L
# the shared SRAM inputs' buffers stand below the band's densest rows
set sram_mouth_gap 6.0
# Double width up the channel on M3 and M5 only. The short M4 jogs keep the default width,
# because a double-width M4 bend leaves a notch that the deck rejects (M4.W.3).
set sram_clock_width {M3 0.036 M4 0.024 M5 0.048}
set sram_clock_spacing {M3 0.036 M4 0.048 M5 0.048}
set clock_layers M4-M5
set cts_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_cluster_size 20
# Leaf clusters at most 30 um across: at 40 um the far registers of u_admit's leaf nets read
# 62.5 ps of clock slew at TT after routing (clean-part-1), over sign-off's 60 ps there.
set cts_cluster_diameter 30
# No non-default rule on the tree's nets: the builder gives every gated subtree a BUFx16f root
# beside its gate, and with double spacing on each root net, 32 such nets in one 10 um tile
# held 2,141 of the detailed router's 9,278 violations after its fifth pass.
set cts_options {-apply_ndr none}

# Routing. Every SRAM net leaves through its channel, which holds no cells, and turns in the
# band below the SRAM row. With a quarter of each layer held back that band overflowed (2,400
# gcells at global route), and at 5% the channels' mouths still did by one track a gcell, so
# the vertical layers there are given whole. M2 keeps more for pin access.
set route_adjustment {M2 0.15 M3 0.0 M4 0.05 M5 0.0}
# Below that band, global routing put 9% of its demand on M5 against 42% on M3, and the detailed
# router's violations were on M2 to M4; there M3 is held back further, to move vertical wires up
# to M5. M2 and M4 are the only horizontal layers: holding them back as well (0.3 and 0.15) left
# the global router overflowing after 30 extra iterations.
set route_band_adjustment {M3 0.3}
set route_band_gap 10.0
# The detailed router stops after this many passes and writes what it has; sign-off's routing
# check counts what is left. The first run needed 25 to 42 minutes a pass.
set route_iterations 20

# The routed partition is extracted and its cells swapped for twins of another threshold voltage
# (flow/vt_eco.tcl), with the routing as it stands; the final stage reads that database.
set final_input vt_eco

# Finishing: plain fill, since decap placed after routing can break spacing to the wires. The
# placer fills beside each cell with its own flavour, so every flavour needs its fillers.
set fill_cells {}
foreach {vt tag} $flavours { lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }
set macro_gds {}
# the register file has no layout: its cell stays empty in the GDS
set gds_allow_empty {fakeregfile_.*}
