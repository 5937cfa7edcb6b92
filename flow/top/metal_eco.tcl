set corners {ss ff}
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/../spares.tcl

# Metal-only change of a final top: the edit takes free spare cells and moves pins between nets, and only the
# wires of the touched nets change. The lanes, macros and grid, and every placed cell, stay as released.
set from $::env(ECO_FROM)
set build $::env(TOP_BUILD)
read_db $from/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/lane_hold.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $from/final.spef
}
set started [clock seconds]

proc slack_summary {} {
  set line {}
  foreach corner {ss ff} {
    lappend line [format "setup_%s %.1f hold_%s %.1f" $corner [worst_slack -corner $corner -max] $corner \
      [worst_slack -corner $corner -min]]
  }
  return [join $line " "]
}
set before [slack_summary]
puts "eco: before, $before"

# the top's own routing layers; the lanes stand as obstructions and the grid above M7 is not routed
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set route_threads $::env(TOP_ROUTE_THREADS)
set flow_threads $::env(FLOW_THREADS)
source [file dirname [info script]]/../eco/change.tcl

# outputs
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set after [slack_summary]
source [file dirname [info script]]/../eco/report.tcl
puts "eco: after, $after"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $build/eco_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $build/eco_hold_$corner.txt
}
