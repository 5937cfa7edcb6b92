set corners {ss ff}
source [file dirname [info script]]/../top/views.tcl
source [file dirname [info script]]/../top/reports.tcl
source $::env(TOP_LAYOUT_STEPS)
read_db $::env(RANGE_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

source [file dirname [info script]]/../top/lane_hold.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(TOP_ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# fill out, base cells held
# The base cells are locked while the repair places its own, so that only new and resized cells
# move and the frozen placement holds. The base top's final stage fills the rows again.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
puts "eco: [llength $held] base cells held"

# repair on extracted wires, with the range lanes' timing views
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_extracted $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ROUTE_HOLD_MARGIN) $rules 10

set count [llength [$block getInsts]]
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: $count cells after the repair"

write_db $::env(TOP_BUILD)/eco.odb

# report, behind the database since extraction drops the router's patches
set reports $::env(TOP_BUILD)
check_routes $reports/eco_drc.rpt
extract_parasitics -ext_model_file $rules
write_spef $::env(TOP_BUILD)/eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/eco.spef
}
report_corner_slacks $reports/eco_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_summary.txt
