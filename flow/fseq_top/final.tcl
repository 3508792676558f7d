# fseq_top final database, DEF, netlist, parasitics per corner, routed timing, static IR drop and
# the routed picture. Run with the GUI (offscreen) for the picture.
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/extract.tcl
source flow/fseq_top/views.tcl
open_top_checkpoint handoff
set block [ord::get_db_block]

global_connect
write_checkpoint final
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Parasitics, once with the nominal rules and the kit's via resistances, then scaled per corner
set spef [extract_corners $platform_dir/$rcx_rules $build/final $capacitance_scale]
foreach corner $corners {
  read_spef -corner $corner [dict get $spef $corner]
}

# Routed timing
set ::clock_tree_built 1
read_constraints
report_clock_arrivals
write_slack_summary $build/final_slack.txt
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
report_cell_count

# Static IR drop of the top's own grid, fed at its TopMetal2 supply pins
set limit_mv [expr {10.0 * $supply_voltage * $ir_drop_limit_pct}]
set drops {}
foreach {net volts} [list $power_net $supply_voltage $ground_net 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  tee -variable analysis [list analyze_power_grid -net $net -corner slow -source_type FULL \
    -voltage_file $build/ir_$net.csv -error_file $build/ir_$net.rpt]
  if {![regexp -line {Worstcase IR drop:\s*([-\d.eE+]+)\s*V} $analysis -> worst]} {
    error "no worst-case drop in the analysis of $net"
  }
  lappend drops [format "%s %.2f mV" $net [expr {1000.0 * $worst}]]
}
set report [open $build/ir_drop.txt w]
puts $report "limit $limit_mv mV ([format %.1f $ir_drop_limit_pct]% of $supply_voltage V)"
puts $report [join $drops \n]
close $report
puts [exec cat $build/ir_drop.txt]

# Routed picture for the run record
set die [$block getDieArea]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 1600 $build/routed.png
exec convert $build/routed.png -resize 800x $build/routed_small.png
