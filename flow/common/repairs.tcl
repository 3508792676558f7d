# Procedures of the timing ECO on a routed database

# Path reports print instance names with their brackets plain or escaped, and the database keeps
# a flop's bus brackets escaped (reg_retime_q\[0\]$_DFF_PN0_), so each form is tried
proc find_reported_inst {name} {
  set block [ord::get_db_block]
  set plain [string map {\\ ""} $name]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $plain] $plain] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# The incremental global route takes the wire of every net that the repairs marked, even of one
# whose change they undid, and the detailed router must then route it again (810 unchanged nets
# on the top's run 042, most of them in its crowded window). The wires of the nets that keep
# their connections are copied before it runs and put back where it took them.
proc end_incremental_keeping_wires {touched} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block 0]
    $copy append $wire
    lappend copies $net $copy
  }
  global_route -end_incremental -verbose
  set restored 0
  foreach {net copy} $copies {
    if {[$net getWire] eq "NULL"} {
      [odb::dbWire_create $net 0] append $copy
      incr restored
    }
    odb::dbWire_destroy $copy
  }
  puts "ECO: wires of $restored unchanged nets put back after the incremental global route"
}
