# fseq_top timing ECO on the routed database, with its extracted parasitics: the partition's ECO
# round (flow/fseq_channel/eco.tcl) with the top's views and its SRAM pin grid, and its setup and hold
# repair capped by settings, since the top's first routed timing may be far from closed.
if {![info exists eco_from]} {
  set eco_from route
  set eco_to eco
  set eco_last 0
}
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl
source flow/common/repairs.tcl
source flow/common/clock.tcl
source flow/fseq_top/views.tcl
source flow/fseq_top/pin_grid.tcl
source flow/fseq_top/partition_clock.tcl
source flow/fseq_top/clock_leaves.tcl
source flow/common/reset_tree.tcl
open_top_checkpoint $eco_from
set_thread_count $route_thread_count
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $build/${eco_from}_$corner.spef
}
read_constraints
apply_padding
write_slack_summary $build/${eco_to}_before_slack.txt

# The repairs size a new or changed net without its wire (EST-0027), so they chose buf_1 and
# buf_2 for fanout splits that the reroute then gave 0.2 to 0.5 pF (2.3 ns, run 037), and with
# those barred a delay cell. Buffers that the setup and slew repairs add start at buf_4; the delay
# cells come back for hold.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $weak_buffers $delay_cells]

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
    set inst [find_reported_inst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        dict set nets [[$iterm getNet] getName] $pin
      }
    }
    foreach port [[$iterm getNet] getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        dict set nets [[$iterm getNet] getName] $port
      }
    }
  }
  return $nets
}
set setup_worst [worst_slack_ns slow max]
set hold_worst [expr {min([worst_slack_ns slow min], [worst_slack_ns fast min])}]
set slews [slew_violations]
set slow [slow_nets]
# The route stage leaves its violations to this one
set file [open $build/${eco_from}_violations.txt]
set left [read $file]
close $file
if {![regexp {violations (\d+)\s+antenna_nets (\d+)} $left -> route_violations route_antennas]} {
  error "unparsed $build/${eco_from}_violations.txt"
}
puts [format "ECO: setup %.3f ns, hold %.3f ns, %d slew violations, %d routing violations and %d antenna nets before repair" \
  $setup_worst $hold_worst $slews $route_violations $route_antennas]
if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin && $slews == 0 \
    && $route_violations == 0 && $route_antennas == 0} {
  puts "ECO: nothing to repair"
  write_checkpoint $eco_to
  file copy -force $build/${eco_from}_violations.txt $build/${eco_to}_violations.txt
  exit
}

# Cells under the routing violations that the last detailed route left, the clock tree's and the
# macros' excepted, with extra padding, so that legalization moves them apart. Returns their names
# as a dict.
proc violation_cells {report margin} {
  set block [ord::get_db_block]
  if {![file exists $report]} { error "violation_cells: no report $report" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer} $text]
  set count [regexp -all {violation type:} $text]
  if {[llength $boxes] / 5 != $count} {
    error "violation_cells: $report has $count violations but [expr {[llength $boxes] / 5}] boxes"
  }
  set margin [ord::microns_to_dbu $margin]
  set rects {}
  foreach {-> x1 y1 x2 y2} $boxes {
    lappend rects [list [expr {[ord::microns_to_dbu $x1] - $margin}] [expr {[ord::microns_to_dbu $y1] - $margin}] \
      [expr {[ord::microns_to_dbu $x2] + $margin}] [expr {[ord::microns_to_dbu $y2] + $margin}]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    set box [$inst getBBox]
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        dict set cells [$inst getName] 1
        break
      }
    }
  }
  return $cells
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

# The main route filled its gcells up to these adjustments, so the session's router took the
# rerouted nets round them: on run 038 a two-pin net of the worst path got a 703 um guide for pins
# 223 um apart, in open standard-cell rows. The session keeps half the adjustment on Metal2 and
# Metal3 and none above, and the detailed router fits the wires into the real tracks.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer [expr {$layer in {Metal2 Metal3} ? $adjustment / 2.0 : 0.0}]
}
set origin [sram_pin_grid_origin [list $bank_master $descriptor_master] [lindex $routing_layers 0] $pin_edge_margin]
global_route -grid_origin [list 0 $origin] -start_incremental

# Reset trees sized by their extracted loads (reset_tree.tcl). On run 037's routed database this
# took the worst func-mode reset path from 11.89 to 9.63 ns of arrival; in shift mode the reset
# comes from the pin, which the flow does not time.
size_reset_trees RESET_B {{sg13g2_buf_4 0.06} {sg13g2_buf_8 0.15} {sg13g2_buf_16 1.0}} slow

# Clock leaves whose registers see a slow edge on the extracted parasitics get a buffer for each
# group of registers: 0.18 ns at the slow corner stands for sign-off's 150 ps at the typical one
# (259.9 ps typical against 352 ps slow on the worst pin of run 037), and groups span 100 um
set leaf_buffers [buffer_slow_clock_leaves CLK 0.18 sg13g2_buf_8 100 $eco_to]
puts "ECO: $leaf_buffers buffers on clock leaves"

# Partition clock pins that the routed tree left early get a chain of buffers each
set clock_delays [delay_partition_clocks $partition_master core_clk core_clk slow \
  [format $::env(PARTITION_LIB) slow] $clock_root_buffer $partition_clock_stage_delay \
  $partition_clock_tolerance $eco_to]
puts "ECO: $clock_delays buffers ahead of the partitions' clock pins"

# Repair on the extracted parasitics. The wire values serve only the nets that the repair
# makes or changes, and the detailed placer is started with every routed cell held.
# repair_design must come first: a session whose first repair is repair_timing takes its wires
# from the global router, which has no route for the nets that keep their wires (RSZ-0074).
# It runs again after setup, whose buffer removal can bring slew back.
# Slew and capacitance are repaired with a margin below the limits, because the reroute that
# follows gives some repaired and neighbouring nets longer wires than the round saw: on run 038 an
# SRAM output ended at 65.78 fF (limit 64) and a nand4_1 at 2.57 ns of slew (limit 2.507) after
# the last round.
set eco_slew_margin 20
set eco_cap_margin 15
estimate_top_wires
legalize_new_cells [instance_names]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Single-size gates left driving a long wire on a failing path (nand3_1, xnor2_1 at 0.05 pF take
# 0.6 to 1 ns) get a buffer next to them, which repair_timing does not try on routed nets. They are
# found on the extracted parasitics, before the repair changes what it estimates.
set long_net_cap 0.03
set long_net_slew 0.5
set long_buffers 0
tee -quiet -variable paths [list report_checks -path_delay max -scenes slow -slack_max $eco_setup_margin \
  -group_path_count 200 -endpoint_path_count 1 -fields {cap slew} -format full]
set long_nets {}
set unresolved 0
foreach {-> cap slew inst pin} [regexp -all -inline -line \
    {^\s*([\d.]+)\s+([\d.]+)\s+[-\d.]+\s+[-\d.]+ [v^] (\S+)/(\S+) \(sg13g2_\S+\)$} $paths] {
  if {$cap < $long_net_cap || $slew < $long_net_slew} continue
  set found [find_reported_inst $inst]
  if {$found eq "NULL"} {
    incr unresolved
    continue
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
puts "ECO: $long_buffers buffers after weak drivers of long nets on failing paths ($unresolved reported drivers not found in the database)"

repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization \
  -max_iterations $eco_setup_iterations -verbose
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# repair_design sees no wire on a changed net here (EST-0027) and leaves some long nets over
# the slew limit. Each slow net that it left as it was gets a buffer next to its driver, which
# then drives the long wire. The driver may be an input port that placement left unbuffered
# (test_mode, 4.3 mm to the four partitions, 3.0 ns of slew at sign-off on run 040).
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
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_utilization $max_utilization -max_passes $eco_hold_passes -verbose
insert_hold_delay_cells $eco_hold_margin $hold_delay_cells eco_hold
write_slack_summary $build/${eco_to}_repaired_slack.txt
puts "ECO: [slew_violations] slew violations after repair"

# The queue top's route of run 041 left its violations in one window of 40 x 100 um over the east
# end of the first staging bank, where the cells of the bank write data's select stood at 90% of
# the area after the tree's repairs (35% after global placement). The cells under the violations
# that the last detailed route left get extra padding and are placed again, which takes that
# window to about 70%, and their nets are routed again below.
set spread_margin 5.0
set spread_padding 3
set spread_cells {}
if {$route_violations > 0} {
  set spread_cells [violation_cells $build/${eco_from}_drc.rpt $spread_margin]
  set spread_found {}
  foreach name [dict keys $spread_cells] {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "ECO: the cell $name under the violations matches [llength $cell] cells by name"
    }
    lappend spread_found $cell
  }
  if {[dict size $spread_cells]} {
    set_placement_padding -instances $spread_found -left $spread_padding -right $spread_padding
  }
}
puts "ECO: [dict size $spread_cells] cells under $route_violations routing violations placed again"

# Only new and resized cells are legalized, and the cells under the violations
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $spread_cells $name]} continue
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
end_incremental_keeping_wires $touched

# Detailed routing with the chip's reserved tracks, as in route.tcl
add_reserved_obstructions
# A report after every iteration, as in route.tcl: run 042's reroute stalled in one window
set route_args [list -droute_end_iter $route_end_iteration -output_drc $build/${eco_to}_drc.rpt -verbose 1 \
  -drc_report_iter_step 1]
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

filler_placement $fill_cells
check_placement -verbose
global_connect
remove_reserved_obstructions
remove_macro_obstructions $sram_blocked_layers

report_design_area
report_cell_count
# Only the last round must end clean; an earlier one leaves what is left to the next
if {$eco_last && ($violations > 0 || $antenna_nets > 0)} {
  write_checkpoint ${eco_to}_violations
  error "the ECO's routing left $violations violations and $antenna_nets antenna nets"
}
write_checkpoint $eco_to
set file [open $build/${eco_to}_violations.txt w]
puts $file "violations $violations antenna_nets $antenna_nets"
close $file
