# fseq_channel constraints, modes func and shift
source /opt/signoff/sdc.tcl

# Mode
# Sign-off names the mode. The flow runs func with scan_en left free, so that shift paths
# are timed and repaired along with the functional ones.
set channel_mode func
set channel_signoff 0
if {[info exists ::SIGNOFF_MODE]} {
  set channel_mode $::SIGNOFF_MODE
  set channel_signoff 1
}
if {$channel_mode ni {func shift}} {
  error "fseq_channel.sdc: unknown mode $channel_mode"
}

# Clock
set channel_period [expr {$channel_mode eq "shift" ? 40.0 : 8.695}]
create_clock -name core_clk -period $channel_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test controls
if {$channel_mode eq "shift"} {
  # Scan shift: chains are selected and every register's reset comes from the rst_n pin
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode: every register's reset comes from the retiming flops
  set_case_analysis 0 [get_ports test_mode]
}
if {$channel_mode eq "func" && $channel_signoff} {
  # Functional mode in sign-off: no scan shift
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# A timing view of the partition leaves both to the level above. With the driving cell in the
# view, the top would count it into every arc a second time.
if {![info exists ::partition_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.015 [all_outputs]
}

# Port groups
set phy_inputs [get_ports {phy_tx_ready phy_rx_valid phy_rx_data[*] phy_rb_n[*]}]
set phy_outputs [get_ports {phy_tx_valid phy_tx_kind[*] phy_tx_data[*] phy_ce_n[*]}]
set north_inputs [get_ports {rst_n test_mode cfg_* cmd_* done_ready stg_req_ready
  stg_in_valid stg_in_data[*] stg_in_last}]
set ready_input [get_ports stg_out_ready]
set north_outputs [get_ports {evt_* done_valid done_slot[*] done_fail done_nonzero[*]
  stg_req_valid stg_req_slot[*] stg_req_sector[*] stg_in_ready stg_out_valid stg_out_data[*]
  stg_out_slot[*] stg_out_sector[*] stg_out_rem stg_out_nonzero stg_out_last}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_enable [get_ports scan_en]
set scan_outputs [get_ports {scan_out[*]}]

# Clock trunk of the top
# The top brings core_clk to this partition's pin so that our registers see it at most
# 0.25 ns before (early budget) and 0.25 ns after (late budget) the top's own registers.
# Every port delay below counts from our registers' mean arrival, so it carries that window.
set trunk_early 0.25
set trunk_late 0.25
set outside [at_mean_arrival core_clk]

# NAND PHY, south edge
# The top's PHY pins are timed at 4.3 ns against the top's registers, and this edge sits
# right above them, so we allow 0.1 ns for the top's pin wires and the trunk window:
# 4.3 + 0.1 + 0.25 = 4.65 ns either way. The hold side takes the trunk window alone.
set_input_delay {*}$outside -max [expr {4.3 + 0.1 + $trunk_early}] $phy_inputs
set_input_delay {*}$outside -min [expr {-$trunk_late}] $phy_inputs
set_output_delay {*}$outside -max [expr {4.3 + 0.1 + $trunk_late}] $phy_outputs
set_output_delay {*}$outside -min [expr {-$trunk_early}] $phy_outputs

# Top level, north edge
# Both levels register these signals next to the pin. Of the 8.695 ns cycle we keep 2.5 ns
# for pin to flop (and flop to pin), and the top keeps 6.2 ns for its flop, the long wire
# and the trunk window. Hold takes the trunk window, with no credit for the top's flop.
set north_budget 6.2
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min [expr {-$trunk_late}] $north_inputs

# The output stream's ready is the one north input that we do not register at the pin, since it
# selects the next word of the 67-bit output register. The top drives it straight from the
# crossbar's ready register with no logic, and the pin sees it 1.0 to 1.6 ns after that register's
# clock at the top's placement (run 044, 4.9 ns of slack on all four channels). It gets 1.0 ns
# more of the cycle than the north budget leaves us.
set ready_budget [expr {$north_budget - 1.0}]
set_input_delay {*}$outside -max $ready_budget $ready_input
set_input_delay {*}$outside -min [expr {-$trunk_late}] $ready_input
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min [expr {-$trunk_early}] $north_outputs

# Scan ports, north edge
# In shift they get 16 ns of the 40 ns shift cycle, as at the top; otherwise the north budget.
set scan_budget [expr {$channel_mode eq "shift" ? 16.0 : $north_budget}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min [expr {-$trunk_late}] $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min [expr {-$trunk_early}] $scan_outputs

# Scan enable
# It switches only in test, on the 40 ns shift clock. The flow times it in the functional
# cycle to repair shift hold, and gives its tree that whole cycle rather than the north budget.
set enable_budget [expr {$channel_signoff ? $scan_budget : 0.0}]
set_input_delay {*}$outside -max $enable_budget $scan_enable
set_input_delay {*}$outside -min [expr {-$trunk_late}] $scan_enable
