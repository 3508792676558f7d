# fseq_top detailed routing, antenna rounds and fill
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl
source flow/fseq_top/views.tcl
open_top_checkpoint global_route
set_thread_count $route_thread_count

# The final abstract's obstructions on the partition's master (views.tcl)
add_partition_obstructions $build/partition_obstructions.txt
set ::clock_tree_built 1
read_constraints
apply_padding

# The chip's own wires on the reserved tracks stay clear of ours
add_reserved_obstructions

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
# A report after every iteration, so that violations that stay can be read while the router runs
set route_args [list -droute_end_iter $route_end_iteration -output_drc $build/route_drc.rpt -verbose 1 \
  -drc_report_iter_step 1]
detailed_route {*}$route_args

# Antennas: each repair reroutes the touched nets. Only the new diodes are legalized, since routed
# cells must not move.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  set placed [instance_names]
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  legalize_new_cells $placed
  global_connect
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas]
write_checkpoint route_detailed

set violations [detailed_route_num_drvs]
puts "Detailed route: $violations violations, $antenna_nets nets over the antenna ratio"

# Plain fill only: decap cells break Metal1 spacing on this kit
filler_placement $fill_cells
check_placement -verbose
global_connect
remove_reserved_obstructions
remove_macro_obstructions $sram_blocked_layers

report_design_area
report_cell_count
# Violations that the router leaves go on to the ECO stage, whose own detailed route starts from them
# and which stops when any are left after it
set file [open $build/route_violations.txt w]
puts $file "violations $violations\nantenna_nets $antenna_nets"
close $file
if {$violations > 0 || $antenna_nets > 0} {
  puts "Detailed route: $violations violations and $antenna_nets antenna nets left to the ECO stage"
}
write_checkpoint route
