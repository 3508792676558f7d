# Buffer chains left by setup repair

# repair_timing can string dozens of small rebuffer* cells on a net, one driving the next, and then
# give up on the path. Returns the names of the cells in every such run of at least min_length.
proc rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }

  set names {}
  dict for {head -} $next {
    if {[dict exists $has_previous $head]} continue
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  return $names
}

# Takes out the chains and repairs setup again without new buffers. Further arguments go to
# repair_timing.
proc repair_without_chains {parasitics min_length setup_margin repair_tns iterations utilization args} {
  set names [rebuffer_chains $min_length]
  puts "Buffer chains: [llength $names] rebuffer cells in runs of $min_length or more"
  if {![llength $names]} {
    return
  }
  # remove_buffers with no name strips every buffer, the clock tree's too
  remove_buffers {*}$names
  estimate_parasitics -$parasitics
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -max_iterations $iterations \
    -skip_buffering -max_utilization $utilization -verbose {*}$args
}

# Gates at their largest size left by setup repair

# Several complex gates of the kit come in one size only (nand4_1, a22oi_1, a221oi_1, o21ai_1) or
# two (nor4_2), so repair_timing cannot size them further, and it stops with RSZ-0062 while some of
# them still drive 0.07 to 0.13 pF at a nanosecond or more. Every such gate on the worst path to a
# failing endpoint whose output slew is above max_slew (ns) gets one strong buffer at its output.
# Buffers and inverters are left to repair_timing.
proc buffer_largest_drivers {max_slew buffer_cell endpoint_count} {
  set sizes [dict create]
  foreach cell [get_lib_cells */sg13g2_*] {
    set name [get_name $cell]
    if {![regexp {^(.*)_([0-9]+)$} $name - family size]} continue
    if {![dict exists $sizes $family] || $size > [dict get $sizes $family]} {
      dict set sizes $family $size
    }
  }

  set drivers [dict create]
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count $endpoint_count \
    -endpoint_path_count 1 -slack_max 0]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![regexp {^(.*)_([0-9]+)$} $master - family size]} continue
      if {![dict exists $sizes $family] || $size < [dict get $sizes $family]} continue
      if {[regexp {_(buf|inv|dly)} $family]} continue
      if {[get_property $pin slew_max] > $max_slew} {
        dict set drivers [get_full_name $pin] $master
      }
    }
  }

  dict for {name master} $drivers {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_pins $name]] \
      -buffer_name largest_driver_buffer
  }
  puts "Largest-size drivers: [dict size $drivers] buffered on [llength $ends] failing endpoints"
  return [dict size $drivers]
}
