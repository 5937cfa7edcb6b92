source [file dirname [info script]]/common.tcl

# Clock pins of the frame-buffer macros in the final layout: insertion delay, the arrival at the registers
# that drive each macro's inputs, and the hold slack at its inputs, one corner a session as at sign-off.
set corner $::env(MACRO_CLOCK_CORNER)
set ::clock_tree_built 1
read_kit $corner
read_db $build/final.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/final.spef

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 1 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "macro clocks: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set report [open $::env(MACRO_CLOCK_REPORT) w]
puts $report "corner $corner, registers' mean arrival [format %.1f [mean_clock_arrival clk $corner]] ps"
puts $report [format "%-34s %-5s %14s %18s %18s %12s" macro pin "arrival ps" "drivers' arrival" "skew to drivers" "hold ps"]
foreach macro [get_cells -hierarchical *u_macro] {
  set name [get_full_name $macro]
  foreach clock {rclk wclk} inputs {{raddr_in* ren_in} {waddr_in* wdata_in* wen_in}} {
    lassign [arrival [get_pins $name/$clock]] early late
    set pins [get_pins [lmap input $inputs { string cat $name/ $input }]]
    set launch {}
    set worst 1e9
    foreach path [find_timing_paths -to $pins -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {![get_property $start is_port]} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input && is_clock"]
        if {[llength $clock_pin]} {
          lappend launch [lindex [arrival [lindex $clock_pin 0]] 0]
        }
      }
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {![llength $launch]} {
      error "macro clocks: no register drives $name/$clock's inputs"
    }
    set low [tcl::mathfunc::min {*}$launch]
    set high [tcl::mathfunc::max {*}$launch]
    puts $report [format "%-34s %-5s %6.1f:%-7.1f %8.1f to %-7.1f %8.1f to %-7.1f %12.1f" [string map {u_buffer.g_bank bank} $name] \
      $clock $early $late $low $high [expr {$low - $early}] [expr {$high - $early}] $worst]
  }
}
close $report
