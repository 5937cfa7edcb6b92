source [file dirname [info script]]/common.tcl

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "check: $text"
}

read_kit
read_db $build/place.odb

# constraints whose queries match nothing
# Each query of the constraints is run through a wrapper that records an empty answer,
# since the timer itself only warns and goes on.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command query_$command
  proc $command {args} [format {
    set found [query_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $command]
}
read_sdc $::env(LANE_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command {}
  rename query_$command $command
}
foreach query $empty_queries {
  fault "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# unconstrained endpoints and other gaps of the constraints
check_setup -verbose > $build/check_setup.txt
set report [open $build/check_setup.txt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
  fault "constraints leave gaps:\n$gaps"
}

# macros
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fault "macro $name stands in [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name leaves the core"
  }
  foreach track [[block] getTrackGrids] {
    if {[[$track getTechLayer] getName] ne "M4"} continue
    set grid [$track getGridY]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$centre ni $grid} {
        fault "macro $name: pin [[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
  }
}
if {[llength $macros] != 8} {
  fault "[llength $macros] macros placed, expected 8"
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# legal placement
if {[catch {check_placement -verbose -report_file_name $build/check_placement.txt} message]} {
  fault "illegal placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/check_$net.rpt} message]} {
    fault "supply $net is not joined: $message"
  }
}
set floating 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating > 10} {
  fault "[expr {$floating - 10}] more supply pins are not joined"
}

# scan chains and the scan enable tree
# Both are followed through the buffers and inverters that repair put in.
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr ::tree_cells
          set ::tree_fanout [expr {max($::tree_fanout, [llength [[$output getNet] getITerms]] - 1)}]
          lappend loads {*}[through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

set scan_flops {}
set clock_gates 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match ICG* $master]} {
    incr clock_gates
  }
}

set tree_cells 0
set tree_fanout [expr {[llength [[[[block] findBTerm scan_en] getNet] getITerms]]}]
set enable_pins 0
foreach iterm [through_buffers [[[block] findBTerm scan_en] getNet]] {
  if {[catch {[$iterm getMTerm] getName} pin] || $pin ne "SE"} {
    fault "scan_en reaches [[$iterm getInst] getName]/$pin"
    continue
  }
  incr enable_pins
}
if {$enable_pins != [llength $scan_flops] + $clock_gates} {
  fault "scan_en reaches $enable_pins enable pins of [llength $scan_flops] scan flops and $clock_gates clock gates"
}
set fanout_limit 64
if {$tree_fanout > $fanout_limit} {
  fault "scan_en tree has a net of fanout $tree_fanout"
}
puts "check: scan_en drives $enable_pins pins through $tree_cells buffers, fanout $tree_fanout at most"

set visited [dict create]
set lengths {}
foreach input [[block] getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$input getName] -> chain]} continue
  set net [$input getNet]
  set length 0
  set reached ""
  while {$net ne "NULL" && $reached eq ""} {
    set next "NULL"
    foreach load [through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          set reached [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set inst [$load getInst]
        if {[dict exists $visited [$inst getName]]} {
          fault "chain $chain meets [$inst getName] a second time"
          break
        }
        dict set visited [$inst getName] $chain
        incr length
        set next [[$inst findITerm QN] getNet]
      }
    }
    set net $next
  }
  if {$reached ne "scan_out\[$chain\]"} {
    fault "chain $chain ends at '$reached' after $length flops"
  }
  if {$length > $::env(LANE_SCAN_MAX_LENGTH)} {
    fault "chain $chain has $length flops"
  }
  lappend lengths $length
}
if {[dict size $visited] != [llength $scan_flops]} {
  fault "the chains hold [dict size $visited] of [llength $scan_flops] scan flops"
}
puts "check: chains of [join $lengths { }] flops"

set summary [open $build/check.txt w]
puts $summary "faults [llength $faults]"
foreach text $faults {
  puts $summary $text
}
close $summary
if {[llength $faults]} {
  error "check: [llength $faults] faults, see $build/check.txt"
}
puts "check: constraints, macros, placement and supplies clean"
