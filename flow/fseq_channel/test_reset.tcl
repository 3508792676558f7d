# Delay cells on the reset pin's shared path

# Hold repair runs in func mode, where the only timed load of rst_n is the retiming flop's
# removal check, so it puts its delay cells between the pin and the fork to the test mux. In
# shift mode the mux path carries them too and loses their delay against the top's reset budget
# (1.16 ns at the slow corner in flat timing). Each such delay cell is taken off the shared path
# and chained onto the fork's other branch, in the same order.
proc move_shared_reset_delays {port delay_pattern mux_pattern} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "move_shared_reset_delays: no port $port"
  }

  # Single-load repeaters from the pin to the first fork
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![is_repeater [$inst getMaster]] && ![string match $delay_pattern [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  set delays [lmap inst $chain {expr {[string match $delay_pattern [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if {![llength $delays]} {
    return 0
  }

  # The fork must feed exactly one test mux and something else
  set mux_loads {}
  set branch_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match $mux_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend mux_loads $iterm
    } else {
      lappend branch_loads $iterm
    }
  }
  if {[llength $mux_loads] != 1 || ![llength $branch_loads]} {
    error "move_shared_reset_delays: the fork after $port feeds [llength $mux_loads] muxes and [llength $branch_loads] other loads"
  }

  # Bypass each delay cell, then chain them from the fork to the other branch
  foreach inst $delays {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set before [$input getNet]
    set after [$output getNet]
    foreach iterm [$after getITerms] {
      if {$iterm ne $output} {
        $iterm disconnect
        $iterm connect $before
      }
    }
    foreach term [$after getBTerms] {
      error "move_shared_reset_delays: [$inst getName] drives port [$term getName]"
    }
    if {$after eq $net} {
      set net $before
    }
    dict set outputs [$inst getName] $after
  }
  set previous $net
  foreach inst $delays {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $input disconnect
    $input connect $previous
    set previous [dict get $outputs [$inst getName]]
  }
  foreach iterm $branch_loads {
    $iterm disconnect
    $iterm connect $previous
  }
  return [llength $delays]
}
