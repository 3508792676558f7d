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

# Reset trees sized by load
# Fanout repair builds the reset's tree from the smallest buffer it may use, and after placement
# sg13g2_buf_4 stages drove 0.18 to 0.37 pF at 1.1 to 1.8 ns each, with the test mux before them
# at 0.45 pF (run 038). The flow times the reset from its retiming register in func mode, where
# that passes; in shift mode it comes from the pin 4.75 ns into the cycle (run 037: recovery
# -3.616 ns), which the flow does not time. Every buffer between a driver and the asynchronous
# reset pins of the registers takes the smallest of the listed masters whose load limit (pF)
# covers its net's load, and a driver that is not a buffer gets the largest one after it when its
# net's load is over the second limit. Returns the number of cells changed and added.
proc size_reset_trees {reset_pin sizes corner} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tree {}
  set roots {}
  foreach inst [$block getInsts] {
    set sink [$inst findITerm $reset_pin]
    if {$sink eq "NULL" || [$sink getNet] eq "NULL"} continue
    set net [$sink getNet]
    while 1 {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} break
      set dinst [$driver getInst]
      set name [$dinst getName]
      set master [$dinst getMaster]
      if {![regexp {^sg13g2_buf_[0-9]+$} [$master getName]]} {
        dict set roots [$net getName] $driver
        break
      }
      if {[dict exists $tree $name]} break
      dict set tree $name $dinst
      set net NULL
      foreach iterm [$dinst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} break
    }
  }
  # Loads are read before any cell changes, since a change drops the estimated wires of its nets
  set loads {}
  dict for {name inst} $tree {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set loads $name [net_load [[$iterm getNet] getName] $corner]
      }
    }
  }
  set heavy [lindex $sizes 1 1]
  set overloaded {}
  dict for {name driver} $roots {
    if {[net_load $name $corner] > $heavy} {
      lappend overloaded $name
    }
  }
  set added 0
  set strongest [lindex $sizes end 0]
  foreach name $overloaded {
    insert_buffer -buffer_cell $strongest -net [sta::find_net $name] -buffer_name reset_root_buffer \
      -net_name reset_root
    incr added
  }
  set resized 0
  dict for {name inst} $tree {
    set load [dict get $loads $name]
    set chosen [lindex $sizes end 0]
    foreach size $sizes {
      lassign $size master limit
      if {$load <= $limit} {
        set chosen $master
        break
      }
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      if {![$inst swapMaster [$db findMaster $chosen]]} {
        error "size_reset_trees: $name could not take $chosen"
      }
      incr resized
    }
  }
  puts "Reset trees: [dict size $tree] buffers under [dict size $roots] drivers, $resized resized, $added added after drivers"
  return [expr {$resized + $added}]
}

# Total capacitance of a net (pF) at a corner, as the timer reports it
proc net_load {name corner} {
  tee -quiet -variable report [list report_net -corner $corner -digits 4 $name]
  if {![regexp {Total capacitance: ([\d.eE+]+)(?:-([\d.eE+]+))?} $report -> low high]} {
    error "net_load: no capacitance in the report of $name"
  }
  return [expr {$high eq "" ? $low : $high}]
}
