# fseq_top global placement and scan stitching, with the partitions' chains joined to the top's
source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/fseq_top/views.tcl
open_top_checkpoint pdn
read_constraints
estimate_top_wires
apply_padding
set block [ord::get_db_block]

# The placer sees the router's reserve on each layer
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Not timing-driven: that mode stops on the reset's fanout net (RSZ-2008, no wire step options),
# so setup is left to the placement stage's repair.
global_placement -density $place_density {*}$place_routability

# The top's own chains: reg_clk registers on one, core_clk registers in west-to-east strips on the others
stitch_scan_chains $scan_chain_count $scan_in_port $scan_out_port $scan_enable_port \
  $scan_in_pin $scan_enable_pin $scan_out_pin $clock_pin $scan_end_excluded

# Partition chains, ordered west to east by their scan-in pins, join the core_clk chains in turn
# before each chain's scan output, so that every core_clk chain ends on a partition chain.
set core_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm [format $scan_out_port $chain]]
  set driver NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "nothing drives [$port getName] after stitching"
  }
  set root [clock_root [$driver findITerm $clock_pin] $clock_pin]
  if {$root eq "core_clk"} {
    lappend core_chains $chain
  } elseif {$chain != $reg_clock_chain} {
    error "scan chain $chain is on $root, but the constraints time only chain $reg_clock_chain against reg_clk"
  }
}
set segments {}
foreach inst [instances_of $partition_master] {
  for {set index 0} {$index < $partition_chains} {incr index} {
    set box [[$inst findITerm scan_in\[$index\]] getBBox]
    lappend segments [list [$box xMin] $inst $index]
  }
}
set segments [lsort -integer -index 0 $segments]
set per_chain [expr {double([llength $segments]) / [llength $core_chains]}]
foreach segment $segments position [lsearch -all $segments *] {
  lassign $segment x inst index
  set chain [lindex $core_chains [expr {int($position / $per_chain)}]]
  set port [$block findBTerm [format $scan_out_port $chain]]
  set tail [$port getNet]
  set input [$inst findITerm scan_in\[$index\]]
  set old [$input getNet]
  $input disconnect
  remove_dead_ties $old
  $input connect $tail
  set output [$inst findITerm scan_out\[$index\]]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$block makeNewNetName]]
  }
  $port disconnect
  $port connect [$output getNet]
  puts "Scan chain $chain: [$inst getName] chain $index joined"
}

# Stop on an unconstrained endpoint, an illegal macro or an unconnected supply
check_constrained
check_macro_placement
check_supplies [list $power_net $ground_net] 0

write_checkpoint global_place
