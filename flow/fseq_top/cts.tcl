# fseq_top clock tree, trunk rule, timing repair with the built tree
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/fseq_top/views.tcl
source flow/fseq_top/repair.tcl
source flow/fseq_top/clock_entry.tcl
source flow/fseq_top/partition_clock.tcl
open_top_checkpoint place
read_constraints
estimate_top_wires
apply_padding

# Tree
# Liberty allows a fanout of 8 on every net, the clock's too, so leaf clusters hold 8 sinks at most.
# The partitions' clock pins are off the clock while the tree is built, and are hung on it
# afterwards by their views' insertion delay. The wide rule goes on the trunks alone, so the builder
# adds none of its own.
detach_partition_clocks $partition_master core_clk
set gate_places [clock_gate_places]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -repair_clock_nets

report_clock_gate_moves $gate_places
foreach port $clock_ports {
  insert_west_clock_entry $port $clock_entry_buffer ${port}_entry
}

# The SDC again: port delays now count from the registers' mean arrival on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Partition clock pins, early by the insertion delay of the partition's slow view. They move before
# mixed nets are split, so that no split buffer is left driving nothing.
set partition_clocks [hang_partition_clocks $partition_master core_clk core_clk slow \
  [format $::env(PARTITION_LIB) slow] $clock_entry_buffer $partition_clock_stage]
# The link between the two buffers of a partition's branch can cross the die: buffered like the tree
estimate_parasitics -placement
repair_clock_nets
split_mixed_trunks $clock_leaf_buffer
split_wide_clock_nets $clock_root_buffer $clock_cluster_size
apply_trunk_rule $trunk_rule $clock_trunk_layers
detailed_placement
estimate_parasitics -placement
report_clock_arrivals
foreach entry $partition_clocks {
  lassign $entry name target
  puts [format "Partition clock: %s/core_clk at %.3f ns, target %.3f ns" $name \
    [get_property [get_pins $name/core_clk] arrival_max_rise] $target]
}
write_slack_summary $build/cts_unrepaired_slack.txt

# The tree builder moves each clock gate to its sinks, so a gate's enable can come from far off
# (500 um, at 1.97 ns of slew, on the worst path of run 026). Slew repair with a margin buffers
# those nets first; setup then gets a capped pass with the built tree, since the gates see the
# clock at the heads of their branches, before the registers that drive their enables.
bar_weak_buffers
repair_design -slew_margin $cts_slew_margin
estimate_parasitics -placement
if {$cts_setup_iterations > 0} {
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $place_repair_tns \
    -max_iterations $cts_setup_iterations -max_utilization $max_utilization -verbose
}
write_slack_summary $build/cts_setup_slack.txt

# Rebuffer chains are taken out only in placement. After the tree, remove_buffers took out 102
# buffers for 29 named chain cells, and the repair without new buffers that follows left the worst
# slack at -2.908 ns, where setup repair had reached -0.654 ns (run 040).

# Hold at both corners with both views of every macro loaded
free_weak_buffers
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin \
  -max_utilization $max_utilization -verbose
global_connect
detailed_placement
check_placement -verbose
check_supplies [list $power_net $ground_net] 1

estimate_parasitics -placement
report_design_area
report_cell_count
write_slack_summary $build/cts_slack.txt
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_checkpoint cts
