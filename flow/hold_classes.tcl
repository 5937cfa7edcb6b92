# Hold delay cells by class. Each cell that hold repair added (named hold*, whatever its size or Vt, since
# setup repair resizes some) is traced to the worst fast-corner hold path through it, and counted by that
# path's start and end. The session loads the fast corner alone, as sign-off does.
set_thread_count $::env(FLOW_THREADS)
read_lef $::env(HOLD_TECH_LEF)
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)
set block [ord::get_db_block]

# the class of a path, from its start and end pins
proc is_macro_pin {pin} {
  set cell [get_cells -of_objects $pin]
  return [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] || [get_property $cell is_macro]}]
}

proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  if {$::env(HOLD_LEVEL) eq "top"} {
    if {$start_port && [string match s_axis* $start_name]} {
      return "ingress inputs"
    }
    if {$start_port && [string match m*_axis_tready $start_name] || $end_port && [string match m*_axis* $end_name]} {
      return "result outputs and tready"
    }
    if {$start_port || $end_port} {
      return "scan, enable and reset ports"
    }
    if {!$end_port && [is_macro_pin $end]} {
      return "broadcast into the lanes"
    }
    if {!$start_port && [is_macro_pin $start]} {
      return "lane outputs into the slices"
    }
    if {[string match */SI $end_name]} {
      return "scan hops"
    }
    return "stages of the strip"
  }
  if {$start_port || $end_port} {
    return ports
  }
  if {[is_macro_pin $end]} {
    return "macro inputs"
  }
  if {[string match */SI $end_name]} {
    return "scan hops"
  }
  return "other stages"
}

set cells {}
foreach inst [$block getInsts] {
  if {[regexp $::env(HOLD_CELL_REGEXP) [$inst getName]]} {
    lappend cells $inst
  }
}

set counts [dict create]
set masters [dict create]
set table [open $::env(HOLD_TABLE) w]
puts $table "cell\tmaster\tclass\tstart\tend\tslack_ps"
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict incr masters $master
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  # one path for each path group: the worst of them
  set path {}
  foreach candidate [find_timing_paths -through [get_pins $name/[[$output getMTerm] getName]] -path_delay min] {
    if {![llength $path] || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {[llength $path] == 0} {
    set class unconstrained
    set start -
    set end -
    set slack -
  } else {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]
    set slack [format %.1f [get_property $path slack]]
    set start [get_full_name $start]
    set end [get_full_name $end]
  }
  dict incr counts $class
  puts $table "$name\t$master\t$class\t$start\t$end\t$slack"
}
close $table

set summary [open $::env(HOLD_SUMMARY) w]
puts $summary "hold_cells [llength $cells]"
dict for {class count} $counts {
  puts $summary "class $class: $count"
}
dict for {master count} $masters {
  puts $summary "master $master: $count"
}
close $summary
