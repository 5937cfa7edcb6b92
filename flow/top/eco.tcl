set corners {ss ff}
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/reports.tcl
source $::env(TOP_LAYOUT_STEPS)
read_db $::env(TOP_BUILD)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

source [file dirname [info script]]/lane_hold.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(TOP_ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# repair on extracted wires
# Wires to and from the north lanes cross the south ones on M7 with no room for a buffer. Sign-off's extraction
# reads them slower, by up to 40 ps on a path, so setup keeps a margin over that and slew 10% under its limit.
# Each round is routed, extracted again, and kept only where it gained.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_extracted $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ROUTE_HOLD_MARGIN) $rules 10
check_placement -verbose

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
