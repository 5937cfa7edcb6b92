# Stitches the scan flops into as many chains as the scan_in port has bits. A hop between two gated
# clock branches sees their skew and the derates of both branches below their last common buffer, which
# costs a hold cell on most such hops. The flops are therefore grouped by the net at their clock pin (a
# clock gate's output or the free-running clock), and the groups, taken west to east, are shared out
# whole among the chains, so that a chain passes from one branch to the next only at a group's end. Each
# group runs north along its west half and back south along its east half, so both ends of every chain
# lie near the south edge. SDFH has only QN, so every stage of a chain inverts.
set scan_db [ord::get_db]
set scan_block [[$scan_db getChip] getBlock]
set scan_max_length $::env(SCAN_MAX_LENGTH)

proc scan_port_bits {name} {
  set found {}
  foreach bterm [$::scan_block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend found [list $index $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $iterm connect $net
  }
  return $net
}

# removes the tie cells and buffers that drove an output before it joined a chain
proc scan_drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_drop_driver $input
    }
  }
}

set scan_inputs [scan_port_bits scan_in]
set scan_outputs [scan_port_bits scan_out]
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
  error "scan: $chain_count scan inputs against [llength $scan_outputs] scan outputs"
}

# scan flops by clock net
set groups [dict create]
set flop_count 0
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend groups [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}] [list $x $y $inst]
  incr flop_count
}

# A group longer than a quarter of the mean chain is cut into west-to-east pieces, which leaves the
# partition below room to balance the chains. A cut between pieces of one group crosses no branch.
set mean_length [expr {($flop_count + 4 * $chain_count - 1) / (4 * $chain_count)}]
set pieces {}
dict for {name members} $groups {
  set count [llength $members]
  set parts [expr {($count + $mean_length - 1) / $mean_length}]
  set members [lsort -integer -index 0 $members]
  for {set part 0} {$part < $parts} {incr part} {
    set piece [lrange $members [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set centre [expr {[tcl::mathop::+ {*}[lmap member $piece { lindex $member 0 }]] / double([llength $piece])}]
    lappend pieces [list $centre $piece]
  }
}
set pieces [lmap entry [lsort -real -index 0 $pieces] { lindex $entry 1 }]
set piece_count [llength $pieces]
if {$piece_count < $chain_count} {
  error "scan: $piece_count clock groups for $chain_count chains"
}

# The pieces are split into chains at piece ends so that the longest chain is as short as it can be
# (the linear partition, by dynamic programming over prefix sums).
set prefix [list 0]
foreach piece $pieces {
  lappend prefix [expr {[lindex $prefix end] + [llength $piece]}]
}
for {set end 1} {$end <= $piece_count} {incr end} {
  set cost(1,$end) [lindex $prefix $end]
  set cut(1,$end) 0
}
for {set chain 2} {$chain <= $chain_count} {incr chain} {
  for {set end $chain} {$end <= $piece_count} {incr end} {
    set cost($chain,$end) 1e18
    for {set start [expr {$chain - 1}]} {$start < $end} {incr start} {
      set longest [expr {max($cost([expr {$chain - 1}],$start), [lindex $prefix $end] - [lindex $prefix $start])}]
      if {$longest < $cost($chain,$end)} {
        set cost($chain,$end) $longest
        set cut($chain,$end) $start
      }
    }
  }
}
if {$cost($chain_count,$piece_count) > $scan_max_length} {
  error "scan: the longest chain takes $cost($chain_count,$piece_count) flops, over $scan_max_length"
}
set bounds {}
set end $piece_count
for {set chain $chain_count} {$chain >= 1} {incr chain -1} {
  set start $cut($chain,$end)
  set bounds [linsert $bounds 0 [list $start $end]]
  set end $start
}

# north along the west half of a piece in bands of ten rows, and south along the east half
set band [expr {10 * [[[lindex [$scan_block getRows] 0] getSite] getHeight]}]
proc scan_walk {piece band} {
  set piece [lsort -integer -index 0 $piece]
  set half [expr {[llength $piece] / 2}]
  set order {}
  foreach part [list [lrange $piece 0 [expr {$half - 1}]] [lrange $piece $half end]] direction {1 -1} {
    set keyed [lmap member $part {
      lassign $member x y inst
      set row [expr {$direction * ($y / $band)}]
      list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    lappend order {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  }
  return $order
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $bounds $chain] start end
  set order {}
  foreach piece [lrange $pieces $start [expr {$end - 1}]] {
    lappend order {*}[scan_walk $piece $band]
  }
  set length [llength $order]

  set input_port [lindex $scan_inputs $chain]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $scan_block "scan_in_$chain"]
    $input_port connect $previous
  }
  set position 0
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] ne "NULL"} {
      error "scan: [$inst getName] is already stitched"
    }
    $shift_in connect $previous
    set previous [scan_net_of [$inst findITerm QN] "scan_chain_${chain}_$position"]
    incr position
  }

  set output_port [lindex $scan_outputs $chain]
  set old [$output_port getNet]
  if {$old ne "NULL"} {
    $output_port disconnect
    scan_drop_driver $old
  }
  $output_port connect $previous
  lappend lengths $length
}

set report [open $::env(SCAN_REPORT) w]
puts $report "flops $flop_count"
puts $report "chains $chain_count"
puts $report "# [dict size $groups] clock groups"
set chain 0
foreach length $lengths {
  puts $report "chain $chain $length"
  incr chain
}
close $report
puts "scan: $flop_count flops in $chain_count chains of [lindex $lengths end] to [lindex $lengths 0]"
