source [file dirname [info script]]/lane/common.tcl
source $::env(LANE_LAYOUT_STEPS)
source [file dirname [info script]]/spares.tcl

# Metal-only change of a final lane: the edit takes free spare cells and moves pins between nets, and only
# wires change. No instance is added, removed, moved or resized, so timing is mended, if at all, by the edit.
set from $::env(ECO_FROM)
set ::clock_tree_built 1
read_kit {slow fast}
read_db $from/final.odb
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $from/final.spef
}
set started [clock seconds]

proc slack_summary {} {
  set line {}
  foreach corner {slow fast} {
    lappend line [format "setup_%s %.1f hold_%s %.1f" $corner [worst_slack -corner $corner -max] $corner \
      [worst_slack -corner $corner -min]]
  }
  return [join $line " "]
}
set before [slack_summary]
puts "eco: before, $before"

# the router takes the present wires as they are, and reroutes the nets that the edit touches
set_routing_layers -signal $::env(LANE_ROUTING_LAYERS) -clock $::env(LANE_CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(LANE_ROUTING_LAYERS) $::env(LANE_ROUTING_ADJUSTMENT)
global_route -start_incremental

set route_threads $::env(LANE_ROUTE_THREADS)
set flow_threads $::env(FLOW_THREADS)
source [file dirname [info script]]/eco/change.tcl

# outputs: database, DEF, netlist, constraints, parasitics and the spare list
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set after [slack_summary]
source [file dirname [info script]]/eco/report.tcl
puts "eco: after, $after"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $build/eco_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $build/eco_hold_$corner.txt
}
