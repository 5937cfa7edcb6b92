source [file dirname [info script]]/common.tcl
source $::env(LANE_LAYOUT_STEPS)

set ::clock_tree_built 1
read_stage cts {slow fast}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(LANE_CLOCK_LAYER)

# global route
set_routing_layers -signal $::env(LANE_ROUTING_LAYERS) -clock $::env(LANE_CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(LANE_ROUTING_LAYERS) $::env(LANE_ROUTING_ADJUSTMENT)
global_route -verbose -congestion_report_file $build/route_congestion.rpt

# timing on the global routes, repaired where it misses
estimate_parasitics -global_routing
report_summary $build/global_route_summary.txt
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_hold_on_routes $::env(LANE_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $build/route_congestion_final.rpt
estimate_parasitics -global_routing
report_summary $build/global_route_repaired.txt

# The kit's technology LEF has no antenna rules and its libraries no diode, so the antenna
# step is a check alone.
puts "route: [check_antennas -report_file $build/global_route_antennas.rpt] antenna violations on the global routes"

# detailed route
set_thread_count $::env(LANE_ROUTE_THREADS)
detailed_route -output_drc $build/route_first_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)

# hold margin on the extracted wires
# Flat timing at the top can read hold inside the lane 4 to 6 ps worse than the lane alone, so the
# ends that fall short of a wider margin get one more repair. All other ends are hidden from it, because the
# repair also pads ends just over its margin. Paths from the ports are repaired in a pass of their
# own, whose margin carries the allowance that the settings give them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
set ends [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6] {
  set end [get_property $path endpoint]
  set from_port [expr {[string first / [get_full_name [get_property $path startpoint]]] < 0}]
  dict set ends [get_full_name $end] [list $end [get_property $path slack] $from_port]
}
set margin $::env(LANE_ROUTED_HOLD_MARGIN)
set port_allowance $::env(LANE_PORT_HOLD_ALLOWANCE)
# An input's hold is read against the reference register of the port budgets, which the constraints chose when
# this stage read them, from clock wires estimated before routing and with both corners loaded. Sign-off chooses
# it again in each corner's own session from the routed tree: the register nearest that corner's mean. With
# LANE_PORT_HOLD_REFERENCE = mean, the ports' pass also takes how far this stage's reference register lies after
# the fast corner's mean on the extracted tree, so that it pads the ports at least as sign-off reads them.
if {$::env(LANE_PORT_HOLD_REFERENCE) eq "mean"} {
  write_sdc $build/route_ports.sdc
  set text [read [set channel [open $build/route_ports.sdc]]]
  close $channel
  if {![regexp {set_input_delay [^\n]*-min [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
    error "route: the constraints give the inputs' minimum delays no reference pin"
  }
  set latencies [dict get [::clock_arrival::sinks clk] fast]
  set found {}
  dict for {pin time} $latencies {
    if {[get_full_name $pin] eq $reference} { set found $time }
  }
  if {$found eq ""} { error "route: the reference pin $reference is no register of the clock tree" }
  set offset [expr {$found - [::clock_arrival::mean $latencies]}]
  puts [format "route: reference register %s at %.1f ps after the fast mean of the extracted tree" $reference $offset]
  set port_allowance [expr {$port_allowance + max(0.0, $offset)}]
}
set port_margin [expr {$margin + $port_allowance}]
global_route -start_incremental
foreach {ports target} [list 0 $margin 1 $port_margin] {
  set short 0
  set hidden {}
  dict for {name entry} $ends {
    lassign $entry pin slack from_port
    if {$from_port == $ports && $slack < $target} {
      incr short
    } else {
      lappend hidden $pin
    }
  }
  puts "route: $short ends [expr {$ports ? "from ports" : "from registers"}] under a hold margin of $target ps"
  set_false_path -hold -to $hidden
  repair_hold_on_routes $target
  unset_path_exceptions -hold -to $hidden
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# wires of the new hold buffers
set_thread_count $::env(LANE_ROUTE_THREADS)
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)
puts "route: [check_antennas -report_file $build/route_antennas.rpt] antenna violations after detailed routing"

write_db $build/route.odb
