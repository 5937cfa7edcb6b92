source [file dirname [info script]]/views.tcl
read_db $::env(TOP_BUILD)/pdn.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The top's long wires run on M4 and M7, and on M7 alone over the lanes, where no buffer can stand: the
# estimate takes those layers rather than the kit's average over M1 to M7.
set_wire_rc -signal -layers {M4 M7}
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# global placement
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven -routability_driven

# scan chains
source [file dirname [info script]]/stitch.tcl

# spare cells
# One line of groups runs along the strip and one along the horizontal channel, whose rows carry repeaters and
# taps alone. The dense points lie at the centres of the boundary flags and of each lane's result slice.
source $::env(FLOW_DIR)/spares.tcl
set block [ord::get_db_block]
set lanes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set south [tcl::mathfunc::min {*}[lmap box $lanes { $box yMin }]]
set north [tcl::mathfunc::max {*}[lmap box $lanes { $box yMin }]]
set south_top [tcl::mathfunc::min {*}[lmap box $lanes { expr {[$box yMin] == $south ? [$box yMax] : [continue]} }]]
set core [$block getCoreArea]
# The channel's groups hold no flop. Every clock leaf of the top lies in the strip, and a flop in the channel took
# its clock over 150 um of wire, with a slew of 152 ps at its pin against a limit of 60.
set channel_mix {}
foreach {kind master count} $::env(TOP_SPARE_MIX) {
  if {$kind ne "flop"} {
    lappend channel_mix $kind $master $count
  }
}
set regions [list [list strip [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um $south]] \
  [list channel [spare_um [$core xMin]] [spare_um $south_top] [spare_um [$core xMax]] [spare_um $north] $channel_mix]]
set keepouts [lmap box $lanes { list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] \
  [spare_um [$box yMax]] }]
set prefixes [list dense_boundary u_boundary.]
for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
  lappend prefixes dense_result$lane "g_result\\\[$lane\\\].u_slice."
}
insert_spares $regions [spare_dense_points $prefixes] $keepouts $::env(TOP_SPARE_PITCH) $::env(TOP_SPARE_MIX) \
  [free_running_clock_net] $::env(TOP_BUILD)/spares.txt

# port buffers, electrical and timing repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# report
estimate_parasitics -placement
set reports $::env(TOP_BUILD)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_worst_slack -max > $reports/place_summary.txt
report_tns >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt

write_db $::env(TOP_BUILD)/placed.odb
write_def $::env(TOP_BUILD)/placed.def
