set corners {ss ff}
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/reports.tcl
source $::env(TOP_LAYOUT_STEPS)
read_db $::env(TOP_BUILD)/repaired.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# global route
set reports $::env(TOP_BUILD)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup_on_routes $::env(TOP_SETUP_MARGIN)
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_hold_on_routes $::env(TOP_ROUTE_HOLD_MARGIN)

# scan shift into the slices
# Flat timing can read hold worse than the top alone only where a lane's netlist stands in for its timing view,
# on paths that start at a lane's pin, so slice scan inputs fed from a lane keep the wider margin. On the top's own
# hops both readings agree within half a ps, and these keep the route margin.
set shift_margin $::env(TOP_SHIFT_HOLD_MARGIN)
set hidden {}
set from_lanes 0
foreach path [find_timing_paths -path_delay min -slack_max $shift_margin -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set from_lane [expr {![get_property $start is_port] && [get_property [$start instance] is_macro]}]
  if {$from_lane && [string match {g_result*u_slice*/SI} [get_full_name $end]]} {
    incr from_lanes
  } else {
    lappend hidden $end
  }
}
puts "groute: $from_lanes slice scan inputs fed from a lane under $shift_margin ps"
if {$from_lanes} {
  set_false_path -hold -to $hidden
  repair_hold_on_routes $shift_margin
  unset_path_exceptions -hold -to $hidden
}
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
detailed_placement
global_route -end_incremental
check_placement -verbose
write_guides $reports/route.guide

# antennas
# The kit states no antenna rules, so the check is expected to find nothing and repair has no diode to place.
check_antennas -report_file $reports/groute_antennas.txt

# report
estimate_parasitics -global_routing
report_corner_slacks $reports/groute_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/groute_summary.txt
report_clock_balance clk $reports/groute_clock.txt [dict create ss $::env(TOP_LANE_LIB) ff $::env(TOP_LANE_FAST_LIB)]

write_db $::env(TOP_BUILD)/grouted.odb
write_def $::env(TOP_BUILD)/grouted.def
