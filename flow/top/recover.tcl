set corners {ss ff}
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/../hold_recover.tcl
source $::env(TOP_LAYOUT_STEPS)
read_db $::env(TOP_BUILD)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/lane_hold.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# timing on the repaired routes, as extracted after the repair
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/eco.spef
}

# hold cells that the routed wires can spare, against the margins that the repairs worked to: the wider one for
# slice scan inputs fed from a lane's pin
proc path_margin {start end} {
  set from_lane [expr {![get_property $start is_port] && [get_property [$start instance] is_macro]}]
  if {$from_lane && [string match {g_result*u_slice*/SI} [get_full_name $end]]} {
    return [expr {$::env(TOP_SHIFT_HOLD_MARGIN) + $::env(TOP_RECOVER_ALLOWANCE)}]
  }
  return [expr {$::env(TOP_ROUTE_HOLD_MARGIN) + $::env(TOP_RECOVER_ALLOWANCE)}]
}
set block [ord::get_db_block]
set before [llength [lmap inst [$block getInsts] { expr {[string match hold* [$inst getName]] ? 1 : [continue]} }]]
set removed [hold_recovery_candidates hold* path_margin $::env(TOP_RECOVER_WIRE) ff]
puts "recover: [llength $removed] of $before hold cells taken out"
if {[llength $removed]} {
  # an empty list would take out every buffer, the clock tree too
  remove_buffers {*}[get_cells $removed]
}

# the joined nets routed again, and the repair on extracted wires mends the ends that fall short
set_thread_count $::env(TOP_ROUTE_THREADS)
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(TOP_BUILD)/recover_drc.rpt -verbose 0
repair_extracted $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ROUTE_HOLD_MARGIN) $rules 10
set_thread_count $::env(FLOW_THREADS)
check_placement -verbose

write_db $::env(TOP_BUILD)/recovered.odb
set after [llength [lmap inst [$block getInsts] { expr {[string match hold* [$inst getName]] ? 1 : [continue]} }]]
puts "recover: $after hold cells after the repair"
