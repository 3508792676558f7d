# Views of the top level: kit cells, the SRAMs placed here, and the partition's abstract and timing views

# The platform's copies of the SRAM Liberty give A_DOUT a max_capacitance of 6.4e-14 in a pF library,
# which stops repair_design (RSZ-0169). The kit's own files give 0.064 pF, so the top reads those.
proc sram_lib {macro corner} {
  global kit_dir macro_corner_suffix
  return $kit_dir/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner_suffix($corner).lib
}

proc read_top_physical_views {} {
  global tech_lef cell_lef bank_master descriptor_master
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro [list $bank_master $descriptor_master] {
    read_lef [kit_macro_file $macro lef]
  }
  read_lef $::env(PARTITION_LEF)
}

proc read_top_timing_views {} {
  global corners cell_lib bank_master descriptor_master
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach macro [list $bank_master $descriptor_master] {
      read_liberty -corner $corner [sram_lib $macro $corner]
    }
    read_liberty -corner $corner [format $::env(PARTITION_LIB) $corner]
  }
}

proc open_top_checkpoint {stage} {
  global build
  read_top_timing_views
  read_db $build/$stage.odb
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc gcd {a b} {
  set a [expr {round($a * 1000)}]
  set b [expr {round($b * 1000)}]
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [expr {$a / 1000.0}]
}

# Buffers for the electrical and setup repairs before routing. The top's nets are long: fanout
# trees of sg13g2_buf_1 that placement built on the reset took 7.2 ns from the pin after routing
# (shift-mode recovery -3.616 ns, run 037), and the ECO stage bars the same cells for the same
# reason. The delay cells are barred with them, since the repairs take the smallest buffer left
# (with buf_1 and buf_2 alone barred, port buffering and fanout repair used dlygate4sd3_1, and
# placement read -22.5 ns). They are barred from the first repair of a stage to its setup repair,
# and freed for hold repair, which wants their delay.
set weak_repair_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1}
proc bar_weak_buffers {} {
  set_dont_use $::weak_repair_buffers
}
proc free_weak_buffers {} {
  unset_dont_use $::weak_repair_buffers
}

# Wire estimates of the top: the level's per-layer fit (estimate_wires), and the platform's
# average signal and clock wire, which placement-based estimates use, scaled per corner as the
# extraction scales capacitance, with the slow corner's margin
proc estimate_top_wires {} {
  estimate_wires
  set file [open $::platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  foreach kind {signal clock} {
    if {![regexp -line "^set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)\\s*\$" $text -> resistance($kind) capacitance($kind)]} {
      error "estimate_top_wires: no $kind wire in $::platform_dir/setRC.tcl"
    }
  }
  foreach corner $::corners {
    set scale [dict get $::capacitance_scale $corner]
    if {[dict exists $::estimate_capacitance_margin $corner]} {
      set scale [expr {$scale * [dict get $::estimate_capacitance_margin $corner]}]
    }
    foreach kind {signal clock} {
      set_wire_rc -$kind -corner $corner -resistance $resistance($kind) \
        -capacitance [expr {$capacitance($kind) * $scale}]
    }
  }
}

# The top was placed and globally routed on the partition's placement abstract. The routed
# partition's wires reach closer to its edges, so its final abstract's obstructions (same pins,
# checked by the abstract_match step, which writes them out) are added to the partition's master
# before any wire is drawn; every early obstruction lies inside them in run 035.
proc add_partition_obstructions {file} {
  set db [ord::get_db]
  set master [$db findMaster fseq_channel]
  if {$master eq "NULL" || $master eq ""} { error "no fseq_channel master in the database" }
  set scale [expr {[[$db getTech] getDbUnitsPerMicron] / 1000.0}]
  set handle [open $file r]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} { error "$file: unparsed line: $line" }
    lassign $line name x1 y1 x2 y2
    set layer [[$db getTech] findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} { error "$file: no layer $name" }
    odb::dbBox_create $master $layer [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
      [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
    incr count
  }
  close $handle
  if {$count == 0} { error "$file holds no obstructions" }
  puts "Partition abstract: $count obstructions of the final abstract added to fseq_channel"
}
