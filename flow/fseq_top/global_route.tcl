# fseq_top global routing, antenna repair and the congestion maps.
# Run with the GUI (offscreen), which draws the maps from this session's routing.
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl
source flow/common/clock.tcl
source flow/fseq_top/views.tcl
source flow/fseq_top/repair.tcl
source flow/fseq_top/antenna.tcl
source flow/fseq_top/pin_grid.tcl
open_top_checkpoint cts

# The stage stops when a trunk net has lost its rule, other than those listed as routed without it
proc check_trunk_rule {rule_name {exempt {}}} {
  set lost {}
  set exempted 0
  foreach net [clock_trunk_nets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name} {
      if {[dict exists $exempt [$net getName]]} {
        incr exempted
        continue
      }
      lappend lost [$net getName]
    }
  }
  if {[llength $lost]} {
    puts [join [lrange $lost 0 19] \n]
    error "[llength $lost] clock trunk nets are without the $rule_name rule"
  }
  puts "Clock trunks: every trunk net keeps $rule_name, but $exempted that the router routed without it"
}

# A router that cannot clear its overflow drops a trunk's rule inside its own copy of the net
# (GRT-0273) and starts its rounds again; the database does not show it. Those nets are routed at
# the plain width from here on, so that the detailed router does not look for room that their guides
# do not hold: their rule is taken off, they are listed in the build folder, and the rule check on
# the routed database counts their length as trunk wire off the rule (an open item, with its
# figure). Returns a dict of the nets' names.
proc record_dropped_ndr {routing file_name {dropped {}}} {
  foreach line [regexp -all -inline -line {GRT-0273\].*$} $routing] {
    if {[regexp {for net: (\S+)} $line - name]} {
      dict set dropped $name 1
    } else {
      error "unparsed router message: $line"
    }
  }
  set file [open $file_name w]
  puts $file "# Clock trunk nets that the global router routed without the trunk rule (GRT-0273)"
  foreach name [dict keys $dropped] {
    puts $file $name
  }
  close $file
  puts "Clock trunks: the router routed [dict size $dropped] trunk nets without their rule, see $file_name"
  return $dropped
}

proc take_rule_off {dropped} {
  set block [ord::get_db_block]
  foreach name [dict keys $dropped] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "take_rule_off: no net $name"
    }
    $net setNonDefaultRule NULL
  }
}
set ::clock_tree_built 1
read_constraints
estimate_top_wires
apply_padding
set block [ord::get_db_block]

# Partition boundary: diodes go in before routing, so that the routes already reach them
insert_boundary_diodes $partition_master $antenna_diode
global_connect
detailed_placement
check_placement -verbose

# Signal pins per um2 of free area in square bins of the core: the bins' figures, the cells in
# bins over the limit, and the highest figure
proc pin_density {bin} {
  set block [ord::get_db_block]
  set size [ord::microns_to_dbu $bin]
  set pins {}
  set cells {}
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      for {set i [expr {[$box xMin] / $size}]} {$i <= ([$box xMax] - 1) / $size} {incr i} {
        for {set j [expr {[$box yMin] / $size}]} {$j <= ([$box yMax] - 1) / $size} {incr j} {
          set dx [expr {min([$box xMax], ($i + 1) * $size) - max([$box xMin], $i * $size)}]
          set dy [expr {min([$box yMax], ($j + 1) * $size) - max([$box yMin], $j * $size)}]
          dict incr blocked "$i $j" [expr {wide($dx) * $dy}]
        }
      }
      continue
    }
    if {[$master getType] ne "CORE"} continue
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} { incr count }
    }
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $size}] [expr {([$box yMin] + [$box yMax]) / 2 / $size}]"
    dict incr pins $key $count
    dict lappend cells $key [$inst getName]
  }
  set full [expr {wide($size) * $size}]
  set density {}
  dict for {key count} $pins {
    set free [expr {$full - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0)}]
    if {$free < $full / 2} continue
    dict set density $key [expr {$count / ($free / double([ord::microns_to_dbu 1]) ** 2)}]
  }
  return [list $density $cells]
}

# The queue top's first detailed route (run 041) left every violation it could not clear in one
# window of 40 x 100 um over the east end of the first staging bank, where the bank write data's
# select (a22oi_1 and nand4_1 cells with five pins each) stood at 0.33 signal pins per um2 in 20 um
# bins, against 0.07 for the median bin and 0.17 for the 99th percentile. Cells in bins over the
# limit get extra padding and are placed again, which spreads them into the bins round them.
set pin_bin 20.0
set pin_limit 0.20
set pin_padding 3
lassign [pin_density $pin_bin] density cells
set crowded {}
set highest 0.0
dict for {key value} $density {
  set highest [expr {max($highest, $value)}]
  if {$value > $pin_limit} {
    lappend crowded {*}[dict get $cells $key]
  }
}
puts [format "Pin density: highest %.3f pins/um2 in %.0f um bins, %d cells in bins over %.2f" \
  $highest $pin_bin [llength $crowded] $pin_limit]
if {[llength $crowded]} {
  set found {}
  foreach name $crowded {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "pin density: crowded cell $name matches [llength $cell] cells by name"
    }
    lappend found $cell
  }
  set_placement_padding -instances $found -left $pin_padding -right $pin_padding
  detailed_placement
  check_placement -verbose
  lassign [pin_density $pin_bin] density cells
  set highest 0.0
  dict for {key value} $density {
    set highest [expr {max($highest, $value)}]
  }
  puts [format "Pin density: highest %.3f pins/um2 after the crowded cells were placed again" $highest]
}

# Layers and capacity
# Signals stay on Metal2 to Metal5 and the trunks on their two layers. No signal runs on Metal5
# over the SRAMs, where straps and reserved tracks leave few tracks and Metal4 is blocked below.
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
add_macro_obstructions $sram_blocked_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# With the rule off in global routing every trunk is routed at the plain width, and each counts
# in the rule check as trunk wire off the rule
set dropped {}
if {!$global_route_trunk_rule} {
  foreach net [clock_trunk_nets] {
    dict set dropped [$net getName] 1
  }
  take_rule_off $dropped
}

set origin [sram_pin_grid_origin [list $bank_master $descriptor_master] [lindex $routing_layers 0] $pin_edge_margin]
set route_args [list -grid_origin [list 0 $origin] -allow_congestion -congestion_iterations $congestion_iterations -verbose]
tee -variable routing [list global_route {*}$route_args -congestion_report_file $build/congestion_markers.rpt]
set overflow [write_overflow_table $routing $build/congestion.rpt]
draw_maps $build
set dropped [record_dropped_ndr $routing $build/trunks_without_rule.txt $dropped]
take_rule_off $dropped

# Small picture of the placed top for the README. Scaled down afterwards, because the viewer leaves
# out cells smaller than a pixel.
exec convert $build/placement.png -resize 800x $build/placement_small.png
if {$overflow > 0} {
  write_checkpoint global_route_overflow
  error "global routing left $overflow overflow, see $build/congestion.png"
}

# Repair with the global routes' parasitics. The router then reroutes only the nets that repair
# touched: a second full route of this top takes as long as the first, about 45 minutes.
global_route -start_incremental
estimate_parasitics -global_routing
write_slack_summary $build/global_route_unrepaired_slack.txt
bar_weak_buffers
repair_design
if {$late_repair_iterations > 0} {
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $place_repair_tns \
    -max_iterations $late_repair_iterations -max_utilization $max_utilization -verbose
}
# Rebuffer chains stay, as after the tree (cts.tcl)
# Hold repair is capped by passes (-max_iterations does not bound it): on run 029's routes it held
# one scan input at -0.265 ns for 1,000 passes while it kept adding buffers elsewhere, with the hold
# TNS standing at -1.09 ns
# 0 passes: no hold repair here, hold is left to the ECO stage on the routed database
free_weak_buffers
if {$route_hold_passes > 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin \
    -max_passes $route_hold_passes -max_utilization $max_utilization -verbose
}
detailed_placement
tee -variable routing [list global_route -end_incremental -congestion_report_file $build/congestion_repair_markers.rpt]
set dropped [record_dropped_ndr $routing $build/trunks_without_rule.txt $dropped]
take_rule_off $dropped
if {[regexp -line {^Total\s} $routing]} {
  set overflow [write_overflow_table $routing $build/congestion_repair.rpt]
} elseif {[regexp {GRT-0115} $routing]} {
  set overflow "some"
} else {
  set overflow 0
  puts "Incremental global route: no congestion reported"
}
if {$overflow ne "0"} {
  write_checkpoint global_route_overflow
  error "global routing after repair left $overflow overflow"
}

apply_trunk_rule $trunk_rule $clock_trunk_layers
take_rule_off $dropped
check_trunk_rule $trunk_rule $dropped

# Antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas
global_connect

estimate_parasitics -global_routing
report_design_area
report_cell_count
write_slack_summary $build/global_route_slack.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 5

write_checkpoint global_route
