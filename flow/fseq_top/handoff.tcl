# fseq_top database for hand-off, read from the closing round's DEF with the partition's final
# abstract. The routed database carries the partition master of the early abstract with the final
# obstructions added to it, which sign-off would read as a partition abstract of its own.
source flow/common/open.tcl
source flow/fseq_top/views.tcl
source flow/fseq_top/stripe_gaps.tcl

set stage [expr {[info exists ::env(HANDOFF_PART)] ? $::env(HANDOFF_PART) : "read"}]
set from eco3
if {$stage eq "write"} {
  open_top_checkpoint $from
  write_def $build/$from.def
  exit
}

read_top_physical_views
read_def $build/$from.def
set block [ord::get_db_block]
set insts [llength [$block getInsts]]
set nets [llength [$block getNets]]
puts "Hand-off database: $insts instances and $nets nets read with [file tail $::env(PARTITION_LEF)]"
# TopMetal1 stripe gaps under the minimum space, which the grid stage leaves (stripe_gaps.tcl), are
# joined here on the routed database: nothing else uses TopMetal1
puts "Hand-off database: [bridge_stripe_gaps TopMetal1] TopMetal1 stripe gaps joined"
write_checkpoint handoff
