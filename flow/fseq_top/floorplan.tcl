# fseq_top floorplan: partition row, staging block, descriptor SRAM, pins and tracks
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/fseq_top/views.tcl
source flow/fseq_top/pin_grid.tcl

read_top_physical_views
read_top_timing_views

read_verilog $build/synth.v
link_design $design
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site [find_site $site_name]

# Constants get a tie cell per load, and buffers from synthesis go
repair_tie_fanout [lindex [get_lib_pins [join $tie_low /]] 0]
repair_tie_fanout [lindex [get_lib_pins [join $tie_high /]] 0]
remove_buffers

# Scan flops, which the power grid would not survive on this kit
scan_replace

# Cells of the top's own
set core_cells 0
set core_area 0.0
set padded_area 0.0
set padded_file [open $build/padded_masters.txt]
set padded [split [read $padded_file] \n]
close $padded_file
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr core_cells
    set core_area [expr {$core_area + $area}]
    if {[$master getName] in $padded} {
      set area [expr {$area + 2 * [microns [$master getHeight]] * [microns [$site getWidth]]}]
    }
    set padded_area [expr {$padded_area + $area}]
  }
}
puts [format "fseq_top: %d cells of its own, %.0f um2, %.0f um2 with padding" $core_cells $core_area $padded_area]

# Partition abstract
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  error "expected four $partition_master instances, found [llength $partitions]"
}
foreach inst $partitions name $partition_instances {
  if {[$inst getName] ne $name} {
    error "partition [$inst getName] found where $name was expected"
  }
}
set abstract [[lindex $partitions 0] getMaster]
set partition_width [microns [$abstract getWidth]]
set partition_height [microns [$abstract getHeight]]
set north_pins 0
foreach mterm [$abstract getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [[$mterm getBBox] yMax] == [$abstract getHeight]} {
    incr north_pins
  }
}

# Staging banks and descriptor SRAM
set banks [instances_of $bank_master]
set descriptor [instances_of $descriptor_master]
if {[llength $banks] != 4 || [llength $descriptor] != 1} {
  error "expected four $bank_master and one $descriptor_master"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set descriptor_width [microns [[$descriptor getMaster] getWidth]]
set descriptor_height [microns [[$descriptor getMaster] getHeight]]

# Bank nets: every bank pin that is not tied off
set bank_nets 0
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        set tied 1
      }
    }
    if {!$tied} {
      incr bank_nets
    }
  }
}

# Usable routing tracks per um of height on the horizontal layers
set tracks_per_um 0.0
foreach layer_name {Metal3 Metal5} {
  set pitch [microns [[$tech findLayer $layer_name] getPitch]]
  set usable [expr {$layer_name eq $reserved_layer ? 1.0 - 1.0 / $reserved_period : 1.0}]
  set tracks_per_um [expr {$tracks_per_um + $usable / $pitch}]
}

# Grids: sites in x, rows in y, and the reserved Metal5 period for partition origins
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_x0 [snap $core_margin $site_width]
set core_y0 [snap $core_margin $row_height]

# Partition row along the south edge, channel order west to east, above a strip of rows for port buffers
set partition_pitch [expr {floor(($partition_width + $partition_gap) / $site_width) * $site_width}]
set partition_y [snap [expr {$core_y0 + $buffer_strip_rows * $row_height}] $reserved_pitch]
set partition_top [expr {$partition_y + $partition_height}]
set core_width [expr {3 * $partition_pitch + $partition_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set die_width [snap [expr {$core_x1 + $core_margin}] $site_width]

# Staging block: two pairs of banks with a gap, flush with the east core edge, pin edges facing the
# crossbar channel. Centred, it cut the band into wings too small for the scheduler, which then
# spread round the lower west bank and routed its own nets over it (run 023). Flush east, the
# band west of it is one open area and the channel opens westwards into it.
set block_width [expr {2 * $bank_width + $bank_gap}]
set east_x [expr {floor(($core_x1 - $bank_width) / $site_width + 1e-6) * $site_width}]
set west_x [snap [expr {$east_x - $bank_gap - $bank_width}] $site_width]
set under 0
foreach channel {0 1 2 3} {
  set x0 [expr {$core_x0 + $channel * $partition_pitch}]
  set overlap [expr {min($x0 + $partition_width, $east_x + $bank_width) - max($x0, $west_x)}]
  if {$overlap > $partition_width / 2} {
    incr under
  }
}

# Band height. The nets that pass under the lower banks (north pins of the partitions below the
# block) and those that leave the banks need free height at the usable track density; the macros
# add their own height, and the descriptor SRAM keeps two halos clear of the upper banks.
set corridor [expr {$under * $north_pins / $tracks_per_um}]
set channel_height [expr {$bank_nets / $tracks_per_um}]
set clearance [expr {2 * $macro_halo}]
set routed_band [expr {$corridor + 2 * $bank_height + $channel_height + $clearance + $descriptor_height}]

# The band must also hold the top's cells at the starting utilization
set macro_area [expr {4 * ($bank_width + 2 * $macro_halo) * ($bank_height + 2 * $macro_halo) + \
  ($descriptor_width + 2 * $macro_halo) * ($descriptor_height + $macro_halo)}]
set placed_band [expr {($padded_area / $band_utilization + $macro_area) / $core_width}]
# Height beyond the routing estimate is shared out by where global routing overflowed
if {$placed_band > $routed_band} {
  set extra [expr {$placed_band - $routed_band}]
  set corridor [expr {$corridor + $extra * [dict get $band_shares corridor]}]
  set channel_height [expr {$channel_height + $extra * [dict get $band_shares channel]}]
  set clearance [expr {$clearance + $extra * [dict get $band_shares clearance]}]
}
set band [expr {$corridor + 2 * $bank_height + $channel_height + $clearance + $descriptor_height}]
set core_y1 [expr {$core_y0 + ceil(($partition_top + $band - $core_y0) / $row_height) * $row_height}]
set die_height [snap [expr {$core_y1 + $core_margin}] $site_width]
puts [format "fseq_top: partition %.2f x %.2f um with %d north pins; %d bank nets; %.2f tracks per um" \
  $partition_width $partition_height $north_pins $bank_nets $tracks_per_um]
puts [format "fseq_top: band %.1f um (routing %.1f, cells %.1f); corridor %.1f, channel %.1f, clearance %.1f" \
  $band $routed_band $placed_band $corridor $channel_height $clearance]
puts [format "fseq_top: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name

# Tracks from the die origin, Metal5 without its reserved tracks
make_level_tracks

# Banks stand on rows whose origin is the same modulo the reserved Metal5 period, so that one set of
# strap offsets lands between reserved tracks over all four
set sram_grid [expr {$row_height * $reserved_pitch / [gcd $row_height $reserved_pitch]}]
proc sram_y {y} {
  global core_y0 sram_grid
  return [expr {$core_y0 + [snap [expr {$y - $core_y0}] $sram_grid]}]
}

# Staging banks: lower pair mirrored so that their pins face up into the channel
set lower_y [sram_y [expr {$partition_top + $corridor}]]
set upper_y [sram_y [expr {$lower_y + $bank_height + $channel_height}]]
foreach bank $banks x [list $west_x $east_x $west_x $east_x] y [list $lower_y $lower_y $upper_y $upper_y] \
  orient {MX MX R0 R0} {
  $bank setOrient $orient
  $bank setLocation [dbu $x] [dbu $y]
  $bank setPlacementStatus FIRM
}

# Descriptor SRAM flush with the north core edge, centred over the open area west of the staging
# block, where the scheduler is placed
# The host pins west of it need a slot every second Metal2 track, with a quarter to spare.
set open_x1 [expr {$west_x - $macro_halo}]
set host_pins 0
foreach bterm [$block getBTerms] {
  if {[string match host_* [$bterm getName]]} {
    incr host_pins
  }
}
set host_span [expr {1.25 * $host_pins * 2 * [microns [[$tech findLayer $pin_layer_vertical] getPitch]]}]
set descriptor_x [expr {max(($core_x0 + $open_x1 - $descriptor_width) / 2, $core_x0 + $host_span + $macro_halo)}]
set descriptor_x [snap $descriptor_x $site_width]
set descriptor_y [expr {$core_y1 - $descriptor_height}]
$descriptor setOrient R0
$descriptor setLocation [dbu $descriptor_x] [dbu $descriptor_y]
$descriptor setPlacementStatus FIRM

# The upper banks move up, and the descriptor SRAM down, in steps of the reserved Metal5 period until
# one gcell grid of the global router suits every SRAM's pin edge
set gcell [gcell_height [lindex $routing_layers 0]]
set margin [dbu $pin_edge_margin]
set step [dbu $reserved_pitch]
proc sram_windows {insts} {
  global margin
  set windows {}
  foreach inst $insts {
    lappend windows [pin_edge_window $inst $margin]
  }
  return $windows
}
# Steps of 1.68 um reach every offset modulo the 7.2 um gcell on a 0.24 um raster within 30 steps
proc align_to_gcells {moving fixed direction} {
  global gcell step
  set steps [expr {round([microns $gcell] / [gcd [microns $gcell] [microns $step]])}]
  for {set k 0} {$k <= $steps} {incr k} {
    if {[common_grid_offset [sram_windows [concat $fixed $moving]] $gcell] ne ""} {
      return $k
    }
    foreach inst $moving {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + $direction * $step}]
      $inst setPlacementStatus FIRM
    }
  }
  error "no shift of [[lindex $moving 0] getName] puts its pin edge on the gcell grid"
}
set lower_banks [lrange $banks 0 1]
set upper_banks [lrange $banks 2 3]
set upper_shift [align_to_gcells $upper_banks $lower_banks 1]
set descriptor_shift [align_to_gcells [list $descriptor] $banks -1]
puts [format "fseq_top: upper banks up %.2f um, descriptor SRAM down %.2f um to suit the gcell grid" \
  [expr {$upper_shift * $reserved_pitch}] [expr {$descriptor_shift * $reserved_pitch}]]

# Gap between the bank pairs
# It is the only way north past the staging block, so its rows are cut below. The global placer
# counts every placement blockage inside the register fence too and then diverges (GPL-0307), so
# the gap is kept free of cells by its rows alone.
set gap_x0 [expr {$west_x + $bank_width}]
set gap_y1 [expr {$upper_y + $bank_height}]
proc cut_rows_across {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set row_y [$box yMin]
    set west_sites [expr {($x0 - [$box xMin]) / $pitch}]
    set east_start [expr {[$box xMin] + (($x1 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {([$box xMax] - $east_start) / $pitch}]
    set west_start [$box xMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $west_start $row_y $orient $direction $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient $direction $east_sites $pitch
    }
    incr cut
  }
  return $cut
}

# Rows go under the SRAMs and their halos, then under the partitions, whose north pins want the
# top's registers right beside them. Halos are cut from the rows rather than blocked, because the
# global placer counts every placement blockage inside a fence as well.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set gap_rows [cut_rows_across [dbu $gap_x0] [dbu $lower_y] [dbu $east_x] [dbu $gap_y1]]
puts [format "fseq_top: %d rows cut across the %.1f um gap between the bank pairs" $gap_rows [expr {$east_x - $gap_x0}]]

# Partitions, fixed, in channel order west to east
foreach inst $partitions channel {0 1 2 3} {
  $inst setOrient R0
  $inst setLocation [dbu [expr {$core_x0 + $channel * $partition_pitch}]] [dbu $partition_y]
  $inst setPlacementStatus FIRM
}

cut_rows

# PHY pins straight below their partition pins, in channel order
foreach inst $partitions channel {0 1 2 3} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match phy_* $name]} continue
    set port [$block findBTerm ch${channel}_$name]
    if {$port eq "NULL"} {
      error "no port ch${channel}_$name for [$inst getName]/$name"
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$port getName] -layer $pin_layer_vertical \
      -location [list $x [expr {[lindex $pin_size 1] / 2}]] -pin_size $pin_size -force_to_die_boundary
  }
}

# West edge: clocks, resets and test in the lower half of the band, the register port above
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set west_y0 [expr {$partition_top + $macro_halo}]
set west_mid [expr {($west_y0 + $core_y1) / 2}]
set control_ports [port_names {core_clk reg_clk core_rst_n reg_rst_n test_mode scan_en scan_in* scan_out*}]
set register_ports [port_names {csr_*}]
set_io_pin_constraint -pin_names $control_ports -region left:[format %.2f $west_y0]-[format %.2f $west_mid]
set_io_pin_constraint -pin_names $register_ports -region left:[format %.2f $west_mid]-[format %.2f $core_y1]

# North edge: host streams west of the descriptor SRAM, decoder link east of it
set host_ports [port_names {host_*}]
set decoder_ports [port_names {dec_*}]
set_io_pin_constraint -pin_names $host_ports \
  -region top:[format %.2f $core_x0]-[format %.2f [expr {$descriptor_x - $macro_halo}]]
set_io_pin_constraint -pin_names $decoder_ports \
  -region top:[format %.2f [expr {$descriptor_x + $descriptor_width + $macro_halo}]]-[format %.2f $core_x1]

set grouped [llength [concat $control_ports $register_ports $host_ports $decoder_ports]]
set phy_ports [llength [port_names {ch*_phy_*}]]
if {$grouped + $phy_ports != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $grouped - $phy_ports}] ports belong to no edge"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Register file and crossing in a fence on the west edge, beside the register port pins
set register_cells {}
set register_area 0.0
foreach inst [$block getInsts] {
  foreach prefix $register_prefixes {
    if {[string match $prefix.* [$inst getName]]} {
      lappend register_cells $inst
      set master [$inst getMaster]
      set register_area [expr {$register_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      break
    }
  }
}
if {![llength $register_cells]} {
  error "no cells under $register_prefixes"
}
set fence_area [expr {$register_area / $register_density}]
set fence_height [snap [expr {sqrt(2 * $fence_area)}] $row_height]
set fence_width [snap [expr {$fence_area / $fence_height}] $site_width]
set fence_y [snap [expr {($west_mid + $core_y1 - $fence_height) / 2 - $core_y0}] $row_height]
set fence_y [expr {$core_y0 + $fence_y}]
set region [odb::dbRegion_create $block registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $core_x0] [dbu $fence_y] [dbu [expr {$core_x0 + $fence_width}]] \
  [dbu [expr {$fence_y + $fence_height}]]
set group [odb::dbGroup_create $region registers]
foreach inst $register_cells {
  $group addInst $inst
}
puts [format "fseq_top: %d register cells in a %.1f x %.1f um fence" [llength $register_cells] $fence_width $fence_height]

# Utilization: cells and macros over the core
set macro_area 0.0
foreach inst [concat $partitions $banks [list $descriptor]] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_total [expr {$core_width * ($core_y1 - $core_y0)}]
puts [format "fseq_top: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($core_area + $macro_area) / $core_total}] $core_area $macro_area $core_total]

check_macro_placement
write_checkpoint floorplan
