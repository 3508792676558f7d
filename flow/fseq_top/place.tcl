# fseq_top detailed placement, electrical, setup and hold repair, placed timing
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/fseq_top/views.tcl
source flow/fseq_top/repair.tcl
open_top_checkpoint global_place
read_constraints
estimate_top_wires
apply_padding

# Port buffers and electrical repair (slew, capacitance, fanout), without the weak buffers
bar_weak_buffers
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
estimate_parasitics -placement
write_slack_summary $build/place_unrepaired_slack.txt

# Setup at the slow corner with ideal clocks, in capped passes. Hold goes in now as well, at both
# corners with both views of every macro loaded, because the SRAM inputs need a nanosecond of delay
# cells each and those cells must be in the picture when global routing is judged.
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns \
  -max_iterations $repair_iterations -max_utilization $max_utilization -verbose
repair_without_chains placement $chain_length $place_setup_margin $place_repair_tns $chain_repair_iterations \
  $max_utilization

# Gates at their largest size that setup repair left on heavy nets get a buffer each, then setup
# repair runs again, for as long as a round finds any (four rounds at most). Buffer removal is
# off in these passes, or repair takes the new buffers out again.
set largest_driver_slew 0.4
for {set round 0} {$round < 4} {incr round} {
  if {![buffer_largest_drivers $largest_driver_slew sg13g2_buf_8 5000]} {
    break
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns \
    -max_iterations $chain_repair_iterations -max_utilization $max_utilization -skip_buffer_removal -verbose
}

# The rounds' repair strings new chains of rebuffer cells (19 to 26 buf_1 in a row, 2.2 to 2.5 ns,
# on the top's worst paths), so they are taken out once more, again keeping the rounds' buffers.
repair_without_chains placement $chain_length $place_setup_margin $place_repair_tns $chain_repair_iterations \
  $max_utilization -skip_buffer_removal

free_weak_buffers
repair_timing -hold -hold_margin $place_hold_margin -setup_margin $place_setup_margin \
  -max_utilization $max_utilization -verbose
global_connect
detailed_placement
check_placement -verbose
check_supplies [list $power_net $ground_net] 1

# Placed timing, slow corner for setup and both corners for hold
estimate_parasitics -placement
report_design_area
report_cell_count
write_slack_summary $build/place_slack.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner slow -group_path_count 5
report_checks -path_delay min -corner fast -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_checkpoint place
