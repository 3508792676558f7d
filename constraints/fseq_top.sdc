# Puffin-FSEQ top level, read flat: ports and leaf pins only

# Modes: sign-off names func or shift. The flow reads the file without a mode and gets the func
# clocks with scan_en left free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}
if {$top_mode ni {func shift flow}} {
  error "fseq_top.sdc: unknown mode $top_mode"
}

# Clocks
if {$top_mode eq "shift"} {
  set core_period 40.0
  set reg_period 40.0
} else {
  set core_period 8.695
  set reg_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode: test_mode is held low in func, and in the flow, whose reset tree is the func one
if {$top_mode ne "shift"} {
  set_case_analysis 0 [get_ports test_mode]
}
# Test mode: scan enable held low in func
if {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Test mode: every reset comes from its pin while test_mode is high
if {$top_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}
# Test mode: chains shift while scan_en is high
if {$top_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load at every port. The timing model leaves both to the chip: with the driving cell in
# it, write_timing_model adds that cell's delay to every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.015 [all_outputs]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

proc port_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# NAND PHY, south edge
set phy_inputs [get_ports {ch*_phy_tx_ready ch*_phy_rx_valid ch*_phy_rx_data[*] ch*_phy_rb_n[*]}]
set phy_outputs [get_ports {ch*_phy_tx_valid ch*_phy_tx_kind[*] ch*_phy_tx_data[*] ch*_phy_ce_n[*]}]
port_budget $core_outside 4.3 $phy_inputs $phy_outputs

# Host streams, north edge
set host_inputs [get_ports {host_cmd_valid host_cmd_data[*] host_wr_valid host_wr_data[*] host_rd_ready host_sts_ready}]
set host_outputs [get_ports {host_cmd_ready host_wr_ready host_rd_valid host_rd_data[*] host_rd_slot[*] \
  host_rd_sector[*] host_rd_last host_sts_valid host_sts_data[*]}]
port_budget $core_outside 3.5 $host_inputs $host_outputs

# Decoder link, north edge
set decoder_inputs [get_ports {dec_tx_ready dec_rx_valid dec_rx_data[*] dec_rx_tag[*] dec_rx_last dec_rx_uncorrectable}]
set decoder_outputs [get_ports {dec_tx_valid dec_tx_data[*] dec_tx_tag[*] dec_tx_last dec_rx_ready}]
port_budget $core_outside 3.9 $decoder_inputs $decoder_outputs

# Register port, on reg_clk
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
port_budget $reg_outside 16.0 $csr_inputs $csr_outputs

# Scan ports. Chain 7 holds the reg_clk registers and the other seven the core_clk registers, so each
# chain's ports count against its own clock, with the shift budget's share of the period in every mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_scan_inputs [get_ports {scan_in[7]}]
set reg_scan_outputs [get_ports {scan_out[7]}]
set scan_share [expr {16.0 / 40.0}]
port_budget $core_outside [expr {$scan_share * $core_period}] $core_scan_inputs $core_scan_outputs
port_budget $reg_outside [expr {$scan_share * $reg_period}] $reg_scan_inputs $reg_scan_outputs

# Scan ports in func: chains hold no data there, and scan_en is held low. Before scan insertion the
# chain outputs are tied low and the inputs drive nothing, so there is nothing to cut.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {$top_mode eq "func" && [llength $scan_flops]} {
  set_false_path -from [get_ports {scan_in[*]}]
}
# Chain outputs in func, cut as above
if {$top_mode eq "func" && [llength $scan_flops]} {
  set_false_path -to [get_ports {scan_out[*]}]
}

# Functional ports in shift: chains shift while the chip neither drives the inputs to a purpose nor
# samples the outputs, and each port's budget binds only in func. The register port's inputs stay
# bounded by the crossing below.
if {$top_mode eq "shift"} {
  set_false_path -from [concat $phy_inputs $host_inputs $decoder_inputs]
}
# Register port inputs in shift, cut as above where they stay on the register side
if {$top_mode eq "shift"} {
  set_false_path -from $csr_inputs -to [get_clocks reg_clk]
}
# Functional outputs in shift, cut as above
if {$top_mode eq "shift"} {
  set_false_path -to [concat $phy_outputs $host_outputs $decoder_outputs $csr_outputs]
}

# The flow times scan_en as a core_clk input with the whole cycle for its tree, so that the tree is
# built and shift hold is repaired
if {$top_mode eq "flow"} {
  port_budget $core_outside 0.0 [get_ports scan_en] {}
}

# Resets, each counted from its own domain's clock
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0.0 [get_ports reg_rst_n]

# Resets are asserted asynchronously and released through synchronizers (or, in test_mode, straight
# from the pin by the tester). Bound their spread to one core period and leave hold unchecked.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] 8.695
# Reset assertion is asynchronous to every clock
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port crossing. csr_req is synchronized into core_clk and csr_ack back into reg_clk, and
# address, data and read data are held from request to acknowledge, so a word is sampled at least one
# core period after its request is seen. Every path between the clocks, outside budget included, is
# bounded by the register port budget plus one core period.
set crossing_bound [expr {16.0 + 8.695}]
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $crossing_bound
# Register port crossing, core to register side, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $crossing_bound
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold across the crossing, core to register side
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Partition port budgets, derived from the ones above
# The partition's PHY pins stand straight above the top's PHY ports, with one port buffer and under
# 50 um of wire between them. The partition takes the top's 4.3 ns, plus 0.1 ns for that buffer and
# wire, plus its 0.25 ns clock trunk window: 4.65 ns in and out. Its north pins are registered at
# both levels. Of the 8.695 ns cycle the top keeps 6.2 ns for its own register, the wire across the
# band and the trunk window, and the partition gets 2.5 ns from pin to register. The output
# stream's ready, which the partition does not register at its pin, gets 3.5 ns there and the top
# 5.2 ns, since the top drives it from a register with no logic. In shift the
# partition's scan pins get 16 ns of the 40 ns cycle, as the top's do. Hold on every partition pin
# is budgeted at the trunk window alone (-0.25 ns).
