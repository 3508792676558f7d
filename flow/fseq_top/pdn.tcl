# fseq_top power grid: TopMetal1 and TopMetal2 over the die, joined to the partitions' TopMetal1 pins,
# to the SRAMs' Metal4 pins by Metal5 straps, and to the rails by stacks that keep off reserved tracks
source flow/common/open.tcl
source flow/common/stacks.tcl
source flow/fseq_top/views.tcl
open_top_checkpoint floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails and the two top layers; the straight stacks from rails to TopMetal1 are rebuilt below
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -spacing [expr {$tm1_pitch / 2 - $tm1_width}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset \
  -spacing [expr {$tm2_pitch / 2 - $tm2_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins, up to TopMetal1. pdngen counts a strap's
# offset from the macro's edge to its centre line, so each kind of SRAM gets the offset that puts
# its straps midway between reserved tracks (the banks share one origin modulo 1.68 um).
proc strap_offset {origin} {
  global reserved_pitch landing_offset
  set offset [expr {fmod($landing_offset - fmod($origin, $reserved_pitch) + 2 * $reserved_pitch, $reserved_pitch)}]
  return [format %.3f $offset]
}
foreach master [list $bank_master $descriptor_master] {
  set origin [microns [[[lindex [instances_of $master] 0] getBBox] yMin]]
  define_pdn_grid -macro -name $master -cells $master -grid_over_boundary -voltage_domains CORE -halo 0
  add_pdn_stripe -grid $master -layer $reserved_layer -width $strap_width -pitch $strap_pitch \
    -offset [strap_offset $origin] -spacing [expr {$strap_pitch / 2 - $strap_width}]
  add_pdn_connect -grid $master -layers [list Metal4 $reserved_layer]
  add_pdn_connect -grid $master -layers [list $reserved_layer TopMetal1]
}

# Partitions: their TopMetal1 pins are reached from the TopMetal2 stripes
define_pdn_grid -macro -name partitions -cells $partition_master -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen -skip_trim
build_rail_stacks [list $power_net $ground_net] TopMetal1

# No supply shape on Metal5 within the clearance of a reserved track's centre
set layer [$tech findLayer $reserved_layer]
set clearance [dbu $reserved_clearance]
set period [dbu $reserved_pitch]
set offenders 0
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set spans {}
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set via_y [lindex [$sbox getViaXY] 1]
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $layer} {
            lappend spans [list [expr {$via_y + [$shape yMin]}] [expr {$via_y + [$shape yMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $layer} {
        lappend spans [list [$sbox yMin] [$sbox yMax]]
      }
      foreach span $spans {
        lassign $span y0 y1
        set track [expr {round(double($y0 + $y1) / 2 / $period) * $period}]
        if {$y0 < $track + $clearance && $y1 > $track - $clearance} {
          incr offenders
        }
      }
    }
  }
}
if {$offenders} {
  error "$offenders supply shapes on $reserved_layer come within $reserved_clearance um of a reserved track"
}
puts "fseq_top: no supply shape within $reserved_clearance um of a reserved track"

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

# Reserved tracks also get a routing obstruction one wire wide across the die, so that no router
# uses them over the partitions either, where the abstract leaves them open for the chip. They go
# in after the grid, because pdngen draws no strap on a layer that has obstructions.
set half_wire [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set blocked 0
for {set y 0} {$y <= [$die yMax]} {incr y $period} {
  odb::dbObstruction_create $block $layer 0 [expr {max(0, $y - $half_wire)}] [$die xMax] \
    [expr {min([$die yMax], $y + $half_wire)}]
  incr blocked
}
puts "fseq_top: $blocked reserved tracks obstructed"

write_checkpoint pdn
