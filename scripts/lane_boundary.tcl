# The top's share of each lane port, measured in flat timing of a routed top with its eight lanes.
#
# For a lane input, the outside delay is the data's arrival at the lane's pin less the mean clock arrival at
# the lane's registers: its largest value at SS is what the lane's input budget must cover for setup, its
# smallest at FF what the lane may count on for hold. For a lane output, the outside delay is the time the
# top takes from the lane's pin to its capturing register's setup, counted from the same mean arrival, at SS.
# One line a port bit: the worst over the eight lanes and the lane that sets it.
read_lef $::env(FLAT_TECH_LEF)
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
define_corners ss ff
foreach lib [concat $::env(FLAT_SLOW_LIBS) $::env(FLAT_MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FLAT_FAST_LIBS) $::env(FLAT_MACRO_LIBS)] {
  read_liberty -corner ff $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier wfe_top
set lanes {}
foreach inst [get_cells u_lane?] {
  if {[string match wfe_lane* [get_property $inst ref_name]]} {
    lappend lanes [get_full_name $inst]
  }
}
if {[llength $lanes] != 8} {
  error "lane_boundary: [llength $lanes] lanes linked as netlists, not 8"
}
foreach corner {ss ff} {
  foreach lane $lanes {
    read_spef -corner $corner -path $lane $::env(FLAT_LANE_SPEF)
  }
  read_spef -corner $corner $::env(FLAT_TOP_SPEF)
}
set_thread_count $::env(FLAT_THREADS)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# early:late arrival of a rise or fall (ps) at a pin from the rising edge of clk, at a corner
proc arrival {pin corner which} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set times {}
  foreach {match early late} [regexp -all -inline {\(clk \^\) [rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend times [expr {$which eq "early" ? $early : $late}]
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {($which eq "early" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times])}]
}

# mean clock arrival at each lane's registers, midway between early and late, at each corner, from every
# tenth register in name order
foreach lane $lanes {
  set named {}
  foreach pin [get_pins -quiet $lane/*/CLK] {
    dict set named [get_full_name $pin] $pin
  }
  set pins {}
  set index 0
  foreach name [lsort [dict keys $named]] {
    if {[incr index] % 10 == 0} {
      lappend pins [dict get $named $name]
    }
  }
  foreach corner {ss ff} {
    set sum 0.0
    set count 0
    foreach pin $pins {
      # flip-flops only: clock gates and the frame-buffer macros are no registers of the tree
      if {![regexp {^S?DFF|^SDF} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set early [arrival $pin $corner early]
      set late [arrival $pin $corner late]
      if {$early eq "" || $late eq ""} continue
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
    if {!$count} {
      error "lane_boundary: no clocked register in $lane at $corner"
    }
    dict set mean $lane $corner [expr {$sum / $count}]
    dict set registers $lane $count
  }
}

set out [open $::env(BOUNDARY_REPORT) w]
puts $out "# lane mean register clock arrival (ps, SS FF):"
foreach lane $lanes {
  puts $out "#   $lane [format {%.1f %.1f} [dict get $mean $lane ss] [dict get $mean $lane ff]] over [dict get $registers $lane] registers"
}
puts $out "# port direction setup_outside_ss(worst lane) hold_outside_ff(worst lane)"
set lane0 [lindex $lanes 0]
foreach term [get_pins $lane0/*] {
  set port [regsub {^.*/} [get_full_name $term] {}]
  set direction [get_property $term direction]
  if {$port in {clk VDD VSS}} continue
  set worst_max ""
  set worst_min ""
  foreach lane $lanes {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $lane/$port]]
    if {$pin eq ""} {
      error "lane_boundary: no pin $lane/$port"
    }
    if {$direction eq "input"} {
      set late [arrival $pin ss late]
      set early [arrival $pin ff early]
      if {$late ne ""} {
        set value [expr {$late - [dict get $mean $lane ss]}]
        if {$worst_max eq "" || $value > [lindex $worst_max 0]} { set worst_max [list $value $lane] }
      }
      if {$early ne ""} {
        set value [expr {$early - [dict get $mean $lane ff]}]
        if {$worst_min eq "" || $value < [lindex $worst_min 0]} { set worst_min [list $value $lane] }
      }
    } else {
      # The pin's data leaves the lane at a = late - mean, and the worst path through it has this slack, so the
      # top takes o = period - setup uncertainty - a - slack after the pin.
      set late [arrival $pin ss late]
      set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -corner ss]
      if {$late ne "" && [llength $paths]} {
        set slack [get_property [lindex $paths 0] slack]
        set value [expr {$::env(BOUNDARY_PERIOD) - 30.0 - ($late - [dict get $mean $lane ss]) - $slack}]
        if {$worst_max eq "" || $value > [lindex $worst_max 0]} { set worst_max [list $value $lane] }
      }
    }
  }
  set text_max [expr {$worst_max eq "" ? "-" : [format "%.1f %s" {*}$worst_max]}]
  set text_min [expr {$worst_min eq "" ? "-" : [format "%.1f %s" {*}$worst_min]}]
  puts $out "$port $direction $text_max $text_min"
}
close $out
