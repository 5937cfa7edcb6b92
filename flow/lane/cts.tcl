source [file dirname [info script]]/common.tcl

read_stage place {slow fast}
set_wire_rc -clock -layer $::env(LANE_CLOCK_LAYER)

# macro clock pins
# Each macro clock pin is driven by a clock gate of its own. The tree builder would give the macros a
# tree of their own, clocked well ahead of the registers, so the gates' clock pins leave the clock net
# while the tree is built and join the register tree after. The arrival is judged at the macros' pins.
set macro_clock_pins {}
set macro_gates [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {rclk wclk}} continue
    lappend macro_clock_pins $iterm
    set gate ""
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
    }
    if {$gate eq ""} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    dict lappend macro_gates $inst $gate
  }
}
dict for {inst gates} $macro_gates {
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }
}

# clock tree
source $::env(FLOW_DIR)/spares.tcl
set spare_flops [release_spare_flops]
clock_tree_synthesis -buf_list $::env(LANE_CLOCK_BUFFERS) -root_buf $::env(LANE_CLOCK_ROOT) \
  -max_skew $::env(LANE_MAX_SKEW)

# The macros' clock gates hang on the register tree by two trunk buffers, fed from the free-running net whose arrival brings the macros closest to the
# registers' mean arrival less a lead at the fast corner. The lead is useful skew: it takes most of
# the 55 ps of hold off the macros' inputs, and the read path from the macros gains it too.
proc free_running {net} {
  set chain {}
  while {1} {
    lappend chain $net
    if {[llength [$net getBTerms]]} {
      return $chain
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

# mean of the early and late rising arrival at the pins
proc clock_arrival {pins corner} {
  set total 0.0
  foreach iterm $pins {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

set leaves {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      dict set leaves [$iterm getInst] 1
    }
  }
}

# one trunk for the west pair of banks and one for the east pair, each among its gates
set core [[block] getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $::env(LANE_CLOCK_ROOT)]
set gate_master [[ord::get_db] findMaster $::env(LANE_MACRO_CLOCK_GATE)]
set sides [dict create]
dict for {inst gates} $macro_gates {
  set pins [lmap iterm $macro_clock_pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set side [expr {$x < $middle ? "west" : "east"}]
  # gates in the channel that the pins face, sized for the macro's clock pin
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - [dbu 3.0]}]
  } else {
    set x [expr {[$box xMax] + [dbu 1.0]}]
  }
  foreach gate $gates {
    $gate swapMaster $gate_master
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    dict lappend sides $side [list $gate $x $y]
  }
}
set trunks {}
set trunk_x 0
set trunk_y 0
dict for {side members} $sides {
  set net [odb::dbNet_create [block] clknet_macro_$side]
  $net setSigType CLOCK
  set x [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double([llength $members]))}]
  set trunk [odb::dbInst_create [block] $trunk_master clkbuf_macro_$side]
  [$trunk findITerm Y] connect $net
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  foreach member $members {
    [[lindex $member 0] findITerm CLK] connect $net
  }
  lappend trunks $trunk
  incr trunk_x [expr {$x / [dict size $sides]}]
  incr trunk_y [expr {$y / [dict size $sides]}]
}

set nearest ""
set distance 1e18
dict for {leaf unused} $leaves {
  if {![llength [free_running [[$leaf findITerm A] getNet]]]} continue
  lassign [$leaf getLocation] x y
  set d [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
  if {$d < $distance} {
    set distance $d
    set nearest $leaf
  }
}
if {$nearest eq ""} {
  error "cts: no leaf buffer on the free-running tree"
}

# port budgets and the mean arrival follow the tree from here on
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk fast] - $::env(LANE_MACRO_CLOCK_LEAD)}]
set best ""
set best_error 1e18
foreach feed [free_running [[$nearest findITerm A] getNet]] {
  foreach trunk $trunks {
    [$trunk findITerm A] connect $feed
  }
  estimate_parasitics -placement
  set arrival [clock_arrival $macro_clock_pins fast]
  puts [format "cts: macro trunk on %s, macro clock %.1f ps against %.1f ps" [$feed getName] $arrival $target]
  if {abs($arrival - $target) < $best_error} {
    set best_error [expr {abs($arrival - $target)}]
    set best $feed
  }
  foreach trunk $trunks {
    [$trunk findITerm A] disconnect
  }
}
foreach trunk $trunks {
  [$trunk findITerm A] connect $best
}
puts "cts: macro trunk fed from [$best getName]"

# The input registers take the ports' beats on a gated branch of their own. The port budgets count from
# the registers' mean arrival, so a branch that closes after the mean costs every input bit hold cells.
# Its gate is moved up the tree to the net whose arrival brings the branch nearest the mean less a lead.
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      lappend sinks {*}[branch_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set ::early_index 0
foreach name $::env(LANE_EARLY_GATES) {
  set gate [[block] findInst $name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $name"
  }
  set clock_pin [$gate findITerm CLK]
  set sinks [branch_sinks [[$gate findITerm GCLK] getNet]]
  set target [expr {[mean_clock_arrival clk fast] - $::env(LANE_INPUT_CLOCK_LEAD)}]
  set feeds [free_running [$clock_pin getNet]]
  if {![llength $feeds]} {
    error "cts: $name is not on the free-running tree"
  }
  # each feed is tried straight and through one buffer beside the gate, for a finer step
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $::env(LANE_CLOCK_BUFFERS) 0]] \
    clkbuf_early_[incr ::early_index]]
  set buffered [odb::dbNet_create [block] clknet_early_$::early_index]
  $buffered setSigType CLOCK
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set best ""
  set best_error 1e18
  foreach feed $feeds {
    foreach through {0 1} {
      $clock_pin disconnect
      [$buffer findITerm A] disconnect
      if {$through} {
        [$buffer findITerm A] connect $feed
        $clock_pin connect $buffered
      } else {
        $clock_pin connect $feed
      }
      estimate_parasitics -placement
      set arrival [clock_arrival $sinks fast]
      puts [format "cts: %s on %s%s, branch %.1f ps against %.1f ps" $name [$feed getName] \
        [expr {$through ? " through a buffer" : ""}] $arrival $target]
      if {abs($arrival - $target) < $best_error} {
        set best_error [expr {abs($arrival - $target)}]
        set best [list $feed $through]
      }
    }
  }
  lassign $best feed through
  $clock_pin disconnect
  [$buffer findITerm A] disconnect
  if {$through} {
    [$buffer findITerm A] connect $feed
    $clock_pin connect $buffered
  } else {
    $clock_pin connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
  }
  puts "cts: $name fed from [$feed getName][expr {$through ? " through a buffer" : ""}]"
}

# spare flops
hang_spare_flops $spare_flops [[[block] findBTerm clk] getNet]
connect_supplies
detailed_placement

# constraints again, with the budgets taken from the tree
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/cts_skew.txt
report_clock_latency > $build/cts_latency.txt

# setup at the slow corner, then hold at both with a margin
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN) -setup_margin $::env(LANE_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew >> $build/cts_skew.txt
report_clock_latency >> $build/cts_latency.txt
report_cell_usage > $build/cts_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -digits 1 > $build/cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $build/cts_hold_$corner.txt
}
report_design_area

report_summary $build/cts_summary.txt
set summary [open $build/cts_summary.txt a]
set areas [dict create cells 0 taps 0 macros 0]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}
dict for {kind area} $areas {
  puts $summary [format "%s_area %.1f um2" $kind $area]
}
set core [[block] getCoreArea]
puts $summary [format "core %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] \
  [expr {[microns [$core dx]] * [microns [$core dy]]}]]
close $summary

write_db $build/cts.odb
