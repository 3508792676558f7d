# fseq_top: settings by stage

# Threads of every OpenROAD session, and of detailed routing
set thread_count 4
set route_thread_count 10

# Synthesis
# The partition's RTL is read as a black box, and its SRAM must be known for that RTL to parse
set design fseq_top
set clock_period_ps 8695
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set blackboxes {fseq_channel}
# Logic is mapped for delay with area recovery and gets no buffer trees. The wire-load buffering of
# the common script more than doubled the cell count here, so fanout is left to repair after placement.
set abc_script flow/common/abc_area_recovery.script

# Floorplan: the partition row along the south edge
set partition_master fseq_channel
set partition_instances {u_channel_0 u_channel_1 u_channel_2 u_channel_3}
set partition_gap 25.0
set core_margin 20.0
set buffer_strip_rows 5

# Floorplan: band above the partitions
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set descriptor_master RM_IHPSG13_1P_64x64_c2_bm_bist
# The gap between the bank pairs is the only way north or south through the staging block, for the
# crossbar's nets between the corridor and the channel in particular. At 100 um about 580 nets that
# lie within the block's width had to cross the lower banks, against about 340 vertical tracks there.
# At 240 um about 65 nets were still routed over the east banks (run 018).
set bank_gap 320.0
# The band keeps 40 um clear round each SRAM. At 56% and 20 um the trial global route left 49,344
# overflow, all over the staging block; at 45% and 40 um it left 17,741. At 40% it converged, but the
# scheduler packed the area west of the block at the placer's density and the router detoured round
# it (run 031); at 33% the die is 223 um taller and the west area's routes lost most of their
# detours (run 033).
set macro_halo 40.0
set band_utilization 0.33
# Shares of the band's height beyond the routing estimate. With a third each, the channel overflowed
# where its traffic leaves for the gap (run 018). With the block flush east, the corridor under it
# holds the decoder interface's remainder registers and the channel buffers, and there the router
# gave up the trunk rule (run 024).
set band_shares {corridor 0.4 channel 0.4 clearance 0.2}
set register_prefixes {u_csr u_csr_bridge}
set register_density 0.5

# Floorplan: pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_size {0.2 0.8}

# Power grid
# TopMetal1 and TopMetal2 stripes over the whole die. Metal5 straps over the SRAMs sit midway
# between reserved tracks: the pitch and the pair spacing are multiples of 1.68 um. TopMetal1 is as
# wide as the partition's stripes, 2.4 um: the rail stacks' TopVia1 cuts stand 0.42 um either side
# of the stripe's centre and their TopMetal1 enclosure reaches 1.17 um, so 2.2 um stripes left
# 29,268 slivers under the width rule (TM1.a, run 037).
set rail_width 0.44
set tm1_width 2.4
set tm1_pitch 75.6
set tm1_offset 13.6
set tm2_width 2.2
set tm2_pitch 75.6
set tm2_offset 13.6
set strap_width 0.62
set strap_pitch 13.44

# Placement
# Utilization counts the partitions as macros, so the floorplan stands at about 63%. The scheduler's
# tightly connected cells sit at the placer's target density whatever the room round them (run 031),
# so the target is what sets the west area's wiring density: 0.40 puts the scheduler's bins at about
# 0.41 after repair, against 0.50 before (run 033).
set place_density 0.40
# Options of the global placer's routability mode. The bounding-box estimate left the west area as
# it was and the router-based one cost a quarter more wire (run 031), so none are set.
set place_routability {}
set place_setup_margin 0.0
set place_repair_tns 100
set place_hold_margin 0.0
set max_utilization 92
set repair_iterations 1000
# Runs of this many rebuffer cells are taken out before a second, shorter pass
set chain_length 4
set chain_repair_iterations 300
# Setup repair on the global routes. With the routes' detours of the 40% band an iteration took 15 s
# and the stage repaired nothing (0); on the taller band it went past its cap (-max_iterations does
# not bound it) to about 800 iterations in under 20 minutes, from -1.884 / -672 to -0.952 / -116 ns,
# and took the reset tree's recovery paths to +0.42 ns (run 034)
set late_repair_iterations 100

# Clock tree
# Both clock pins are on the west edge, each with an entry buffer beside it
set clock_ports {core_clk reg_clk}
set clock_entry_buffer sg13g2_buf_16
set clock_root_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set trunk_rule clock_trunk
# Delay of one buffer stage with its wire, slow corner, on the branch that takes each partition's
# clock pin off the tree ahead of the top's registers
set partition_clock_stage 0.25
# After routing, each partition clock pin early by more than the tolerance (ns) gets one buffer of
# the root's kind for each stage delay of the shortfall: the root's chain of sg13g2_buf_8 took 0.10
# to 0.11 ns a stage at slow (run 037)
set partition_clock_tolerance 0.1
set partition_clock_stage_delay 0.11
set cts_setup_margin 0.05
# After the tree: slew repair down to half of Liberty's 2.5 ns limit, for the clock gates' enables
# that the builder's moves left on long wires, then a capped setup pass with the built tree
set cts_slew_margin 50
set cts_setup_iterations 300
set hold_margin 0.06

# Scan: eight chains at the top, the reg_clk registers alone on the last; four in each partition
set scan_chain_count 8
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}
set scan_enable_port scan_en
set scan_in_pin SCD
set scan_enable_pin SCE
set scan_out_pin Q
set clock_pin CLK
set scan_end_excluded {*first_stage*}
set partition_chains 4
set reg_clock_chain 7

# Routing
# Global-route capacity kept back per layer, for pin access on Metal2 and Metal3, and read by the
# placer too. It is kept small because the routes around the SRAMs need every track.
set routing_layers {Metal2 Metal5}
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.05 Metal5 0.05}
set pin_edge_margin 1.0
# No signal wire on Metal5 over the SRAMs. Straps and reserved tracks leave few tracks there,
# and Metal4 below is mostly blocked, so a wire that comes down to a pin must jog across both.
set sram_blocked_layers {Metal5}
set congestion_iterations 30
# Hold repair on the global routes' parasitics reroutes each touched net and took about two minutes
# a pass on run 029's routes (ten passes: -0.497 to -0.296 ns, TNS -43.5 to -41.2 ns), so it is left
# to the ECO stage on the routed database
set route_hold_passes 0
# Trunks keep their wide rule through global routing (0: every trunk is routed at the plain width).
# With the rule kept the router gave it up on 39 nets after 30 rounds and started again, and with
# 10 rounds a pass on 100 nets over three passes, without converging (run 027), so the top routes
# its trunks at the plain width on Metal4 and Metal5 for now.
set global_route_trunk_rule 0
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set antenna_rounds 3
set route_end_iteration 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing ECO on the routed database, with extracted parasitics. Hold endpoints that repair_timing
# leaves (RSZ-0064) get one delay cell at the register pin, the first whose slow-corner delay the
# endpoint's setup slack (ns) covers.
set eco_setup_margin 0.03
set eco_hold_margin 0.05
set eco_setup_iterations 300
set eco_hold_passes 300
set hold_delay_cells {sg13g2_dlygate4sd3_1 0.8 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_1 0.2}

# Parasitics and views
# The extraction rules are nominal. The corners scale their capacitance by the spread that
# sign-off uses for them.
set rcx_rules IHP_rcx_patterns.rules
set view_corners {slow typ fast}
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set view_modes {func shift}

# Wire estimates for placement, the tree and global routing: the partition's fit of extracted nets
# against their global-route length per layer (flow/fseq_channel/settings.tcl), with its corner
# scaling and slow-corner margin. With the platform's values (Metal5 at two thirds of the fit, vias at
# a tenth, no corner scaling) the top's worst path read -1.087 ns at global route and -2.883 ns
# extracted (run 037), so repair before routing left weak single-size gates on long wires.
set estimate_capacitance {Metal2 1.07e-4 Metal3 1.81e-4 Metal4 1.62e-4 Metal5 1.29e-4}
set estimate_resistance {Metal2 1.14e-3 Metal3 0.67e-3 Metal4 0.63e-3 Metal5 0.65e-3}
set estimate_via_resistance {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3}
set estimate_capacitance_margin {slow 1.15}

# Static IR drop of the top's own grid, fed at the TopMetal2 supply pins
set supply_voltage 1.2
set ir_drop_limit_pct 0.8
