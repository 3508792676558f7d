# fseq_top ECO on the second round's routed database after sign-off, written for run 044 and run
# by hand. That run's route and first ECO round read the partition's abstract of run 043, whose
# obstructions start 0.48 um further from the partition's west edge than those of the final
# abstract, so sign-off's routing check found two top nets on them. Those nets are routed again
# with the final obstructions on the partition's master, and the hold endpoints under the margin
# get a delay cell. ECO_VIOLATIONS names the routing check's violations file; the result is the
# stage eco3, which the hand-off reads with HANDOFF_FROM=eco3.
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl
source flow/common/repairs.tcl
source flow/fseq_top/views.tcl
source flow/fseq_top/pin_grid.tcl
open_top_checkpoint eco2
set_thread_count $route_thread_count
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
read_constraints
apply_padding
add_partition_obstructions $build/partition_obstructions.txt

# Nets on the partition's obstructions
set handle [open $::env(ECO_VIOLATIONS)]
set text [read $handle]
close $handle
set touched {}
set lines 0
foreach {-> first second} [regexp -all -inline -line {^[^:]+: (\S+) and (\S+) at [-\d.]+ [-\d.]+ um$} $text] {
  incr lines
  foreach name [list $first $second] {
    if {[string match inst:* $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "ECO: no net $name in the database"
    }
    dict set touched [$net getName] $net
  }
}
if {$lines != [llength [split [string trim $text] \n]] || ![dict size $touched]} {
  error "ECO: $::env(ECO_VIOLATIONS) has lines this script does not read"
}
puts "ECO: [dict size $touched] nets on the partition's obstructions: [dict keys $touched]"

# Hold, with the global router following the new cells
remove_fillers
set placed [instance_names]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
add_macro_obstructions $sram_blocked_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer [expr {$layer in {Metal2 Metal3} ? $adjustment / 2.0 : 0.0}]
}
set origin [sram_pin_grid_origin [list $bank_master $descriptor_master] [lindex $routing_layers 0] $pin_edge_margin]
global_route -grid_origin [list 0 $origin] -start_incremental
set eco_hold_cells 0.02
insert_hold_delay_cells $eco_hold_cells $hold_delay_cells signoff_hold
legalize_new_cells $placed
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
end_incremental_keeping_wires $touched

# Detailed routing, antennas and fill, as in eco.tcl
add_reserved_obstructions
set route_args [list -droute_end_iter $route_end_iteration -output_drc $build/eco3_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  set before_diodes [instance_names]
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  legalize_new_cells $before_diodes
  global_connect
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas]
set violations [detailed_route_num_drvs]
puts "ECO route: $violations violations, $antenna_nets nets over the antenna ratio"
filler_placement $fill_cells
check_placement -verbose
global_connect
remove_reserved_obstructions
remove_macro_obstructions $sram_blocked_layers
if {$violations > 0 || $antenna_nets > 0} {
  write_checkpoint eco3_violations
  error "the ECO's routing left $violations violations and $antenna_nets antenna nets"
}
write_checkpoint eco3
