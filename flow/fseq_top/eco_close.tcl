# fseq_top closing round on the second ECO round's routed database, with its own extraction
#
# The second round repairs on estimates and then reroutes, so its extracted result can still hold
# a hold endpoint under the margin or a driver near its capacitance or slew limit. Those endpoints
# get a delay cell, those drivers the next size up or a buffer, and only their nets are routed again.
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
  read_spef -corner $corner $build/eco2_$corner.spef
}
read_constraints
apply_padding
write_slack_summary $build/eco3_before_slack.txt

# Pins within 5% of their capacitance or slew limit, or within a fixed amount of the larger
# limits. The report lists pins by absolute slack, so it must reach past that amount for nothing
# under it to be cut off.
proc near_limit_pins {check most} {
  tee -quiet -variable report [list report_check_types $check -max_count 2000 -digits 4]
  set rows [regexp -all -inline -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((?:VIOLATED|MET)\)\s*$} $report]
  if {![llength $rows]} {
    error "no rows in the report of $check"
  }
  set pins {}
  foreach {-> name limit value slack} $rows {
    if {$slack < min(0.05 * $limit, $most)} {
      lappend pins $name
    }
  }
  if {$slack < $most} {
    error "the report of $check ends at slack $slack, under $most"
  }
  return $pins
}
set near [lsort -unique [concat [near_limit_pins -max_capacitance 0.015] [near_limit_pins -max_slew 0.1]]]
puts "Closing: [llength $near] pins near their capacitance or slew limit: $near"

proc worst_hold_ns {} {
  set worst 1e3
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9)}]
  }
  return $worst
}
set hold_margin 0.03
set hold_before [worst_hold_ns]
puts [format "Closing: worst hold %.3f ns" $hold_before]
if {![llength $near] && $hold_before >= $hold_margin} {
  puts "Closing: nothing to repair"
  write_checkpoint eco3
  exit
}

# Fill goes first, so that larger and new cells find room
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The global router starts from the routed nets, as in eco.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
add_macro_obstructions $sram_blocked_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer [expr {$layer in {Metal2 Metal3} ? $adjustment / 2.0 : 0.0}]
}
set origin [sram_pin_grid_origin [list $bank_master $descriptor_master] [lindex $routing_layers 0] $pin_edge_margin]
global_route -grid_origin [list 0 $origin] -start_incremental

# Next size up of the same function, or a buffer after a driver that has none
proc larger_master {name} {
  if {![regexp {^(.+)_(\d+)$} $name -> family size]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp {^(.+)_(\d+)$} $other -> other_family other_size]} continue
      if {$other_family ne $family || $other_size <= $size || $other in $::env(DONT_USE_CELLS)} continue
      if {$best eq "" || $other_size < $best_size} {
        set best $other
        set best_size $other_size
      }
    }
  }
  return $best
}

# The reported pins are drivers (capacitance) or drivers and loads (slew): each net once
set drivers {}
foreach name $near {
  set split [string last / $name]
  set inst [find_reported_inst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "Closing: no instance for $name"
  }
  set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      dict set drivers [$net getName] $iterm
    }
  }
  if {![dict exists $drivers [$net getName]]} {
    error "Closing: [$net getName] has no cell output to repair"
  }
}
# Hold at both corners. The new sizes come after it, since the timer's parasitics state is
# not kept across replace_cell (EST-0104); a larger driver takes a few picoseconds off a path
# through it, well inside the hold margin.
set hold_cells [insert_hold_delay_cells $hold_margin $hold_delay_cells close_hold]
write_slack_summary $build/eco3_repaired_slack.txt

# Buffers first, then the new sizes
set resize {}
set buffered 0
dict for {name driver} $drivers {
  set inst [$driver getInst]
  set larger [expr {[[$inst getMaster] isBlock] ? "" : [larger_master [[$inst getMaster] getName]]}]
  if {$larger ne ""} {
    dict set resize [$inst getName] $larger
    continue
  }
  set box [$driver getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  puts "Closing: buffer after [$inst getName] on $name"
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net $name] -location $location \
    -buffer_name limit_buffer -net_name limit_net
  incr buffered
}
dict for {name larger} $resize {
  puts "Closing: $name to $larger"
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "Closing: $name matches [llength $cell] cells by name"
  }
  replace_cell $cell [lindex [get_lib_cells $larger] 0]
}
puts "Closing: [dict size $resize] drivers resized, $buffered buffered, $hold_cells hold delay cells"

# New and resized cells are legalized, and every net on them is routed again
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    dict set unchanged $name 1
  }
}
legalize_new_cells $unchanged
check_placement -verbose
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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Closing: [dict size $touched] nets to route again"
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
puts "Closing route: $violations violations, $antenna_nets nets over the antenna ratio"
filler_placement $fill_cells
check_placement -verbose
global_connect
remove_reserved_obstructions
remove_macro_obstructions $sram_blocked_layers
if {$violations > 0 || $antenna_nets > 0} {
  write_checkpoint eco3_violations
  error "the closing round's routing left $violations violations and $antenna_nets antenna nets"
}
write_checkpoint eco3
