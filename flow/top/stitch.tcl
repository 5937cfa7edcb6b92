# The lanes' chains pass straight from the top's scan ports to the lane pins. The top's own chains take the
# scan_in bits that reach no pin and the scan_out bits that carry only a tie cell's constant.
set block [ord::get_db_block]

# the buffers and the tie cell that carry a constant to a net, or nothing for a net with a signal
proc constant_cone {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return [list $inst]
    }
    if {[string match BUF* $master]} {
      set below [constant_cone [[$inst findITerm A] getNet]]
      if {[llength $below]} {
        return [concat [list $inst] $below]
      }
    }
  }
  return {}
}

proc chain_ports {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set free 1
    } elseif {[$bterm getIoType] eq "INPUT"} {
      set free [expr {[llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] == 0}]
    } else {
      set free [expr {[llength [constant_cone $net]] > 0}]
    }
    if {$free} {
      lappend found [list $bit $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set chain_inputs [chain_ports scan_in]
set chain_outputs [chain_ports scan_out]
set chain_count $::env(TOP_SCAN_CHAINS)
if {[llength $chain_inputs] != $chain_count || [llength $chain_outputs] != $chain_count} {
  error "stitch: [llength $chain_inputs] free scan inputs and [llength $chain_outputs] free scan outputs, expected $chain_count"
}

# scan flops by clock gate
# A hop between two gated branches sees their skew and the derates of both branches below the last common
# buffer, which cost a hold cell on most such hops. The flops are therefore grouped by the net at their clock
# pin, which is a clock gate's output or the ungated clock, and each group is walked whole, groups from west
# to east by their centre. The chains are then cut from that one order.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend groups [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}] [list $x $y $inst]
}
set flop_count [tcl::mathop::+ {*}[lmap {name members} $groups { llength $members }]]
if {($flop_count + $chain_count - 1) / $chain_count > $::env(SCAN_MAX_LENGTH)} {
  error "stitch: $flop_count flops do not fit $chain_count chains of $::env(SCAN_MAX_LENGTH)"
}
set group_order [lsort -real -index 0 [lmap {name members} $groups {
  list [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}] $name
}]]

# Each group is walked in bands of ten rows, east and west in turn, so that no hop is longer than a band.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
foreach entry $group_order {
  set order [lmap member [dict get $groups [lindex $entry 1]] {
    lassign $member x y inst
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  lappend flops {*}[lsort -integer -index 0 [lsort -integer -index 1 $order]]
}

set start 0
set report [open $::env(SCAN_REPORT) w]
puts $report "flops $flop_count"
puts $report "chains $chain_count"
puts $report "# [dict size $groups] clock groups"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set order [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set input [lindex $chain_inputs $chain]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_top_in_$chain"]
    $input connect $previous
  }
  set position 0
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_top_${chain}_$position"]
      $output connect $previous
    }
    incr position
  }

  # the constant's buffers and tie cell go once they drive nothing
  set output [lindex $chain_outputs $chain]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    set cone [constant_cone $tied]
    $output disconnect
    foreach inst $cone {
      set driven [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
      if {[llength [$driven getBTerms]] || [llength [$driven getITerms]] > 1} break
      odb::dbNet_destroy $driven
      odb::dbInst_destroy $inst
    }
  }
  $output connect $previous
  puts $report "chain $chain $length"
}
close $report
puts "stitch: $flop_count flops in $chain_count chains"
