# Gaps inside supply stripes
# pdngen builds a stripe from pieces where it crosses the rails, and the rail stacks of
# build_rail_stacks replace the straight stacks with their patches. In the channel between two
# partitions that left a TopMetal1 stripe cut in two with a gap of 1.23 um (TM1.b, minimum space
# 1.64 um, run 037). Each pair of pieces of one net on the layer that share their width and leave a
# gap below the layer's minimum space is joined by a piece across the gap. The hand-off stage
# runs it on the routed database. Returns the number of pieces added.
proc bridge_stripe_gaps {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "bridge_stripe_gaps: no layer $layer_name"
  }
  set min_space [$layer getSpacing]
  set orientation [expr {[$layer getDirection] eq "VERTICAL" ? "vertical" : "horizontal"}]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    # Pieces along the layer's direction, by their cross-section
    set groups {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$orientation eq "vertical"} {
          dict lappend groups "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax] $swire]
        } else {
          dict lappend groups "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax] $swire]
        }
      }
    }
    dict for {span pieces} $groups {
      lassign $span low high
      set pieces [lsort -integer -index 0 $pieces]
      set reach ""
      foreach piece $pieces {
        lassign $piece start end swire
        if {$reach ne "" && $start > $reach && $start - $reach < $min_space} {
          if {$orientation eq "vertical"} {
            odb::dbSBox_create $swire $layer $low $reach $high $start STRIPE
          } else {
            odb::dbSBox_create $swire $layer $reach $low $start $high STRIPE
          }
          incr added
          puts [format "Stripe gap: %s on %s joined from %.3f to %.3f at %.3f um" [$net getName] $layer_name \
            [expr {$reach / 1000.0}] [expr {$start / 1000.0}] [expr {($low + $high) / 2000.0}]]
        }
        if {$reach eq "" || $end > $reach} {
          set reach $end
        }
      }
    }
  }
  return $added
}
