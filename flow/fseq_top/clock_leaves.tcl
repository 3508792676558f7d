# fseq_top clock leaves with slow register clock pins
# The tree builder gives a gated branch with few registers its buffers near the gate and hangs the
# registers on them, so some leaf nets reach registers 300 to 1,300 um away: in run 037, 159
# register clock pins on 41 leaf nets, most of them in the crossbar's output buffers, saw over
# 0.2 ns of slew at the slow corner (118 over sign-off's 150 ps at the typical one). In each ECO
# round, every leaf net with a register clock pin over max_slew (ns) on the extracted parasitics
# has its register clock pins grouped, each group no wider and no taller than span (um), and each
# group that lies away from the net's driver gets a buffer of its own at its centre. Returns the
# number of buffers added.
proc buffer_slow_clock_leaves {clock_pin max_slew buffer_master span tag} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span]
  set slow {}
  foreach inst [$block getInsts] {
    set sink [$inst findITerm $clock_pin]
    if {$sink eq "NULL" || [$sink getNet] eq "NULL"} continue
    if {[[$sink getNet] getSigType] ne "CLOCK"} continue
    set pin [get_pins -quiet "[$inst getName]/$clock_pin"]
    if {$pin eq ""} {
      error "buffer_slow_clock_leaves: no timing pin for [$inst getName]/$clock_pin"
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $max_slew} {
      dict set slow [[$sink getNet] getName] [$sink getNet]
    }
  }
  set added 0
  set count 0
  dict for {name net} $slow {
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq $clock_pin} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    if {$driver eq "NULL" || [llength $sinks] == 0} continue
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Groups in x order, each kept within span in both directions
    set groups {}
    foreach sink [lsort -integer -index 0 $sinks] {
      lassign $sink x y
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] x0 y0 x1 y1 members
        set nx0 [expr {min($x0, $x)}]
        set ny0 [expr {min($y0, $y)}]
        set nx1 [expr {max($x1, $x)}]
        set ny1 [expr {max($y1, $y)}]
        if {$nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
          lset groups $g [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $sink]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y $x $y [list $sink]]
      }
    }
    foreach group $groups {
      lassign $group x0 y0 x1 y1 members
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      if {abs($cx - $driver_x) + abs($cy - $driver_y) <= $span} continue
      set pins {}
      foreach member $members {
        set iterm [lindex $member 2]
        lappend pins [get_pins "[[$iterm getInst] getName]/$clock_pin"]
      }
      set new_net ${tag}_clock_leaf_net_$count
      insert_buffer -buffer_cell $buffer_master -load_pins $pins \
        -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
        -buffer_name ${tag}_clock_leaf_$count -net_name $new_net
      incr count
      incr added
    }
  }
  # The new nets belong to the clock
  foreach net [$block getNets] {
    if {[string match ${tag}_clock_leaf_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "Clock leaves: [dict size $slow] nets with a register clock pin over $max_slew ns, $added buffers added"
  return $added
}
