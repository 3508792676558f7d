# fseq_channel timing ECO on the routed database, with its extracted parasitics. A second round
# (eco2.tcl) starts from the first round's database and its own extraction.
if {![info exists eco_from]} {
  set eco_from route
  set eco_to eco
}
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl
source flow/common/repairs.tcl
source flow/common/clock.tcl
source flow/common/reset_tree.tcl
source flow/fseq_channel/test_reset.tcl
open_checkpoint $eco_from
set_thread_count $route_thread_count
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $build/${eco_from}_$corner.spef
}
read_constraints
apply_padding
write_slack_summary $build/${eco_to}_before_slack.txt

proc worst_slack_ns {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e9}]
}
proc slew_violations {} {
  tee -quiet -variable report [list report_check_types -max_slew -violators]
  return [regexp -all -line {\(VIOLATED\)\s*$} $report]
}

# Signal nets with a cell pin over the slew or capacitance limit, and the cell pin that drives each
proc slow_nets {} {
  set block [ord::get_db_block]
  tee -quiet -variable report [list report_check_types -max_slew -max_capacitance -violators]
  set nets {}
  foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)\s*$} $report] {
    set split [string last / $name]
    if {$split < 0} continue
    set inst [find_reported_inst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: the reported pin $name is not in the database"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        dict set nets [[$iterm getNet] getName] $pin
      }
    }
  }
  return $nets
}
set setup_worst [worst_slack_ns slow max]
set hold_worst [expr {min([worst_slack_ns slow min], [worst_slack_ns fast min])}]
set slews [slew_violations]
set slow [slow_nets]
puts [format "ECO: setup %.3f ns, hold %.3f ns, %d slew violations before repair" $setup_worst $hold_worst $slews]
if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin && $slews == 0} {
  puts "ECO: nothing to repair"
  write_checkpoint $eco_to
  exit
}

# Fill goes first so that new buffers find room. Masters and locations are kept to find the
# cells that the repair touches.
remove_fillers
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# The global router starts from the routed nets, with the settings of global_route.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
add_macro_obstructions $sram_blocked_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set origin [macro_pin_grid_origin [lindex $routing_layers 0] $pin_edge_margin]
global_route -grid_origin [list 0 $origin] -start_incremental

# Reset trees sized by their extracted loads (reset_tree.tcl). Flat shift-mode timing of run 038
# read 8.97 ns from the top's reset pin to these registers against the cycle's 8.38 ns, 6.1 ns of it
# in this partition's mux and sg13g2_buf_1 tree.
size_reset_trees RESET_B {{sg13g2_buf_4 0.06} {sg13g2_buf_8 0.15} {sg13g2_buf_16 1.0}} slow

# Repair on the extracted parasitics. The wire values serve only the nets that the repair
# makes or changes, and the detailed placer is started with every routed cell held.
# repair_design must come first: a session whose first repair is repair_timing takes its wires
# from the global router, which has no route for the nets that keep their wires (RSZ-0074).
# It runs again after setup, whose buffer removal can bring slew back.
estimate_wires
legalize_new_cells [instance_names]
repair_design

# Single-size gates left driving a long wire on a failing path (nand3_1, o21ai_1, xnor2_1 take
# 0.4 to 1 ns from 0.03 pF on) get a buffer next to them, which repair_timing does not try on routed
# nets. They are found on the extracted parasitics, before the repair changes what it estimates.
set long_net_cap 0.03
set long_net_slew 0.4
set long_buffers 0
tee -quiet -variable paths [list report_checks -path_delay max -scenes slow -slack_max $eco_setup_margin \
  -group_path_count 200 -endpoint_path_count 1 -fields {cap slew} -format full]
set long_nets {}
foreach {-> cap slew inst pin} [regexp -all -inline -line \
    {^\s*([\d.]+)\s+([\d.]+)\s+[-\d.]+\s+[-\d.]+ [v^] (\S+)/(\S+) \(sg13g2_\S+\)$} $paths] {
  if {$cap < $long_net_cap || $slew < $long_net_slew} continue
  set found [find_reported_inst $inst]
  if {$found eq "NULL"} {
    error "ECO: the reported driver $inst is not in the database"
  }
  set driver [$found findITerm $pin]
  set master [[$driver getInst] getMaster]
  if {[is_repeater $master] || [[$driver getNet] getSigType] ne "SIGNAL"} continue
  dict set long_nets [[$driver getNet] getName] $driver
}
dict for {name driver} $long_nets {
  set box [[$driver getInst] getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net $name] -location $location \
    -buffer_name long_net_buffer -net_name long_net
  incr long_buffers
}
puts "ECO: $long_buffers buffers after weak drivers of long nets on failing paths"

repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -verbose
repair_design

# repair_design sees no wire on a changed net here (EST-0027) and leaves some long nets over
# the slew limit. Each slow net that it left as it was gets a buffer next to its driver, which
# then drives the long wire.
set slew_buffer sg13g2_buf_4
set slew_buffers 0
dict for {name driver} $slow {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne [dict get $connections $name]} continue
  set box [$driver getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell $slew_buffer -net [sta::find_net $name] -location $location \
    -buffer_name slew_buffer -net_name slew_net
  incr slew_buffers
}
puts "ECO: $slew_buffers buffers at the drivers of [dict size $slow] slow nets"
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_utilization $max_utilization -verbose
insert_hold_delay_cells $eco_hold_margin $hold_delay_cells eco_hold

# Hold delays on the reset pin's shared path move onto the retiming flop's branch (test_reset.tcl)
set moved_delays [move_shared_reset_delays rst_n sg13g2_dlygate* sg13g2_mux2*]
puts "ECO: $moved_delays delay cells moved off the test mux's reset path"
write_slack_summary $build/${eco_to}_repaired_slack.txt
puts "ECO: [slew_violations] slew violations after repair"

# Only new and resized cells are legalized
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    dict set unchanged $name 1
  }
}
legalize_new_cells $unchanged
check_placement -verbose

# Every net on a new, resized or moved cell, and every net whose pins changed (a removed
# buffer joins two nets), loses its wire
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] \
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# The detailed router writes a wire that ends short at an off-track pin edge (a port, an
# SRAM pin) as a point with an extension, and then can't read that point back (DRT-1010). Those
# nets lose their wires too and are routed again on their guides.
set decoder [odb::dbWireDecoder]
proc has_extended_point {decoder wire} {
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
  return 0
}
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]] || ![has_extended_point $decoder $wire]} continue
  dict set touched [$net getName] $net
  incr extended
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again, $extended of them for their extended points"
global_route -end_incremental -verbose

# Detailed routing with the chip's reserved tracks, as in route.tcl
add_reserved_obstructions
set route_args [list -droute_end_iter $route_end_iteration -output_drc $build/${eco_to}_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  set placed [instance_names]
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  legalize_new_cells $placed
  global_connect
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas]
set violations [detailed_route_num_drvs]
puts "ECO route: $violations violations, $antenna_nets nets over the antenna ratio"

# A signal net with a driver and a load but no wire was not routed; the router does not count it
# as a violation (171 rebuilt reset nets were left so in a trial of run 039)
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  write_checkpoint ${eco_to}_unrouted
  error "the ECO left [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}

filler_placement $fill_cells
check_placement -verbose
global_connect
remove_reserved_obstructions
remove_macro_obstructions $sram_blocked_layers

report_design_area
report_cell_count
if {$violations > 0 || $antenna_nets > 0} {
  write_checkpoint ${eco_to}_violations
  error "the ECO's routing left $violations violations and $antenna_nets antenna nets"
}
write_checkpoint $eco_to
