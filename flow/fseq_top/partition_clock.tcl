# Partition clock pins taken early from the top's tree

# The partitions' clock pins are taken off the clock before the tree is built. As sinks with their
# views' insertion delay, the builder met them with a string of 18 delay buffers (1.9 ns at the
# slow corner) ahead of the whole register tree (run 026), which hang_partition_clocks then left
# behind. Returns the number of pins taken off.
proc detach_partition_clocks {partition_master clock_pin} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set sink [$inst findITerm $clock_pin]
    if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
      error "detach_partition_clocks: [$inst getName]/$clock_pin is not connected"
    }
    $sink disconnect
    incr count
  }
  if {$count == 0} {
    error "detach_partition_clocks: no instance of $partition_master"
  }
  puts "Partition clock: $count pins of $partition_master taken off the clock for the tree builder"
  return $count
}

# The partition's insertion delay at one corner, for balancing its registers against the top's
# mean: the midpoint of the min_clock_tree_path and max_clock_tree_path arcs on its clock pin in the
# timing view, each the longer of its rise and fall values. The partition's registers spread from
# the first to the second (1.63 to 2.15 ns at slow), and their mean in flat timing was 1.92 ns,
# where the max arc alone put them 0.23 ns ahead of the top's registers (run 037).
proc partition_insertion {lib_file clock_pin} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "no pin $clock_pin in $lib_file"
  }
  set pin_text [string range $text $start [expr {$start + 2000}]]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set arc [string first $type $pin_text]
    if {$arc < 0} {
      error "no $type on $clock_pin in $lib_file"
    }
    set values [regexp -all -inline {values\("([-\d.eE+]+)"\)} [string range $pin_text $arc [expr {$arc + 400}]]]
    if {[llength $values] < 4} {
      error "no rise and fall values of $type on $clock_pin in $lib_file"
    }
    lappend delays [expr {max([lindex $values 1], [lindex $values 3])}]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Whether a repeater's output reaches back to the named clock port through repeaters alone, and not
# through a clock gate
proc ungated_from_port {driver port} {
  set iterm $driver
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [$iterm getInst]
    if {![is_repeater [$inst getMaster]]} {
      return 0
    }
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set iterm NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set iterm $candidate
      }
    }
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The tree builder puts a partition's clock pin level with the top's registers, and the partition's
# own tree then clocks its registers about 2 ns late at the slow corner. Each partition pin is moved
# to a tree net that arrives its insertion delay earlier than the mean at the top's registers, less
# the two buffers and the wire that reach the pin: one beside the net's driver, one beside the pin.
# Returns the list of partition pins, target arrivals and chosen nets.
proc hang_partition_clocks {partition_master clock_pin clock corner lib_file buffer_master stage_delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }
  set insertion [partition_insertion $lib_file $clock_pin]
  set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set mean [mean_clock_arrival $clock $corner]
  set target [expr {$mean - $insertion}]

  # Tree nets of the clock, with the arrival at their driver's output and its place
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} continue
    if {![ungated_from_port $driver $clock_port]} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $arrival $x $y]
  }
  if {![llength $candidates]} {
    error "hang_partition_clocks: no buffered net of $clock"
  }

  set chosen {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set sink [$inst findITerm $clock_pin]
    set box [$sink getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sink_y [$box yMax]

    # The nearest net that arrives within a window below the time that leaves room for the two
    # buffers, or else the latest net before that time
    set wanted [expr {$target - 2 * $stage_delay}]
    set best ""
    set latest ""
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      if {$arrival > $wanted} continue
      if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest $candidate
      }
      if {$arrival < $wanted - $stage_delay} continue
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$candidate]
      }
    }
    if {$best ne ""} {
      lassign $best - net arrival x y
    } elseif {$latest ne ""} {
      lassign $latest net arrival x y
    } else {
      # No tree net is early enough: the earliest one, and the partition's registers come late
      set earliest ""
      foreach candidate $candidates {
        if {$earliest eq "" || [lindex $candidate 1] < [lindex $earliest 1]} {
          set earliest $candidate
        }
      }
      lassign $earliest net arrival x y
      puts [format "Partition clock: no net of %s arrives by %.3f ns for %s, the earliest is at %.3f ns" \
        $clock $wanted [$inst getName] $arrival]
    }

    set near [odb::dbInst_create $block $master [$inst getName]_clock_near]
    set far [odb::dbInst_create $block $master [$inst getName]_clock_far]
    set link [odb::dbNet_create $block [$inst getName]_clock_link]
    set leaf [odb::dbNet_create $block [$inst getName]_clock_leaf]
    $link setSigType CLOCK
    $leaf setSigType CLOCK
    [$near findITerm $input] connect $net
    [$near findITerm $output] connect $link
    [$far findITerm $input] connect $link
    [$far findITerm $output] connect $leaf
    $sink disconnect
    $sink connect $leaf
    $near setLocation $x $y
    $near setPlacementStatus PLACED
    $far setLocation $sink_x $sink_y
    $far setPlacementStatus PLACED
    lappend chosen [list [$inst getName] $target [$net getName] $arrival]
    puts [format "Partition clock: %s on %s (%.3f ns at %s), target %.3f ns (mean %.3f less %.3f)" \
      [$inst getName] [$net getName] $arrival $corner $target $mean $insertion]
  }
  return $chosen
}

# Partition clock pins on the routed tree
# Routing moved the partitions' clock pins 0.2 to 0.4 ns earlier than the tree stage had hung them,
# and the top's registers about 0.1 ns later (run 037). In each ECO round, a pin that arrives earlier
# than its target (the top's mean arrival less the partition's insertion) by more than the tolerance
# gets a chain of buffers beside it, one for each stage delay of the shortfall. The buffers are
# placed at the pin for the legalizer; their nets are new, so the round routes them. Returns the
# number of buffers added.
proc delay_partition_clocks {partition_master clock_pin clock corner lib_file buffer_master stage_delay \
    tolerance tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }
  set insertion [partition_insertion $lib_file $clock_pin]
  set mean [mean_clock_arrival $clock $corner]
  set target [expr {$mean - $insertion}]
  set added 0
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    incr found
    set name [$inst getName]
    set arrival [get_property [get_pins $name/$clock_pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "delay_partition_clocks: no arrival at $name/$clock_pin"
    }
    set short [expr {$target - $arrival}]
    set count 0
    if {$short > $tolerance} {
      set count [expr {int(round($short / $stage_delay))}]
    }
    puts [format "Partition clock: %s/%s at %.3f ns, target %.3f ns (mean %.3f less %.3f), %d buffers added" \
      $name $clock_pin $arrival $target $mean $insertion $count]
    if {$count == 0} continue
    set sink [$inst findITerm $clock_pin]
    set box [$sink getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sink_y [$box yMax]
    set net [$sink getNet]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $master ${name}_${tag}_clock_delay_$i]
      set next [odb::dbNet_create $block ${name}_${tag}_clock_delay_net_$i]
      $next setSigType CLOCK
      [$buffer findITerm $input] connect $net
      [$buffer findITerm $output] connect $next
      $buffer setLocation $sink_x $sink_y
      $buffer setPlacementStatus PLACED
      set net $next
    }
    $sink disconnect
    $sink connect $net
    incr added $count
  }
  if {$found == 0} {
    error "delay_partition_clocks: no instance of $partition_master"
  }
  return $added
}
