# Hold repair works stage by stage on the parasitics of its time, and a cell that a pessimistic stage added
# stays when the routed wires read better. These procs find the hold cells that the extracted timing of a
# routed layout can spare: along each chain of hold cells, from its driver, a cell goes while the worst
# fast-corner hold slack through the chain, less the delays of the cells taken, stays above each end's margin.

# earliest arrival at a pin, over the clock edges that reach it
proc hold_min_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  set values {}
  foreach {all early} [regexp -all -inline {\([a-z_]+ [\^v]\) [rf] ([-0-9.]+):} $text] {
    lappend values $early
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

# names of the hold cells that can go; margin_proc gives a path's margin in ps from its start and end pins, wire
# the allowance for the wire that joins a removed cell's nets
proc hold_recovery_candidates {pattern margin_proc wire corner} {
  set block [ord::get_db_block]
  set budget [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} continue
    set spare ""
    foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner] {
      set left [expr {[get_property $path slack] - [$margin_proc [get_property $path startpoint] [get_property $path endpoint]]}]
      if {$spare eq "" || $left < $spare} {
        set spare $left
      }
    }
    set in [hold_min_arrival [get_pins $name/A] $corner]
    set out [hold_min_arrival [get_pins $name/Y] $corner]
    if {$spare eq "" || $in eq "" || $out eq ""} continue
    dict set budget $name [list $spare [expr {$out - $in + $wire}]]
  }

  # chains run from a cell whose driver is not a hold cell through cells with a single load
  set removed {}
  dict for {name entry} $budget {
    set inst [$block findInst $name]
    set driven_by_hold 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $budget [[$iterm getInst] getName]]} {
        set driven_by_hold 1
      }
    }
    if {$driven_by_hold} continue
    set chain [list $name]
    while {1} {
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![dict exists $budget [[[lindex $loads 0] getInst] getName]]} break
      set inst [[lindex $loads 0] getInst]
      lappend chain [$inst getName]
    }
    set spare 1e9
    foreach member $chain {
      set spare [expr {min($spare, [lindex [dict get $budget $member] 0])}]
    }
    foreach member $chain {
      set delay [lindex [dict get $budget $member] 1]
      if {$delay < $spare} {
        lappend removed $member
        set spare [expr {$spare - $delay}]
      }
    }
  }
  return $removed
}
