set corners {ss ff}
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(TOP_BUILD)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layer M5
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# electrical limits, then setup (bound by the slow corner) and hold (bound by the fast one)
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)

# Inputs are held from the mean clock arrival, against which a reference pin earns no credit for the common
# clock path, and the stages of the strip sit on gated branches of their own, so some 3,000 ends need hold
# delay: the kit's delay cells are let in for it, and the cap on hold cells is raised from a fifth of the design.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 60
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# report
estimate_parasitics -placement
set reports $::env(TOP_BUILD)
report_corner_slacks $reports/repair_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/repair_summary.txt
report_design_area >> $reports/repair_summary.txt
report_checks -scenes ss -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/repair_setup.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/repair_hold.txt
report_clock_balance clk $reports/repair_clock.txt [dict create ss $::env(TOP_LANE_LIB) ff $::env(TOP_LANE_FAST_LIB)]

write_db $::env(TOP_BUILD)/repaired.odb
