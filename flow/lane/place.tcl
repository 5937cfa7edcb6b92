source [file dirname [info script]]/common.tcl

read_stage pdn

# first placement, for the scan chains
global_placement -density $::env(LANE_PLACE_DENSITY) -skip_io
set ::env(SCAN_MAX_LENGTH) $::env(LANE_SCAN_MAX_LENGTH)
set ::env(SCAN_REPORT) $build/scan_chains.txt
source $::env(FLOW_DIR)/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -timing_driven -density $::env(LANE_PLACE_DENSITY)

# spare cells
# The grid covers the core, with the macros widened by their halo kept out. Each dense point adds a group at
# the centre of the registers of a unit that a late change is most likely to touch.
source $::env(FLOW_DIR)/spares.tcl
set halo $::env(LANE_MACRO_HALO)
set keepouts {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}
set dense [spare_dense_points $::env(LANE_SPARE_DENSE)]
set core [[block] getCoreArea]
insert_spares [list [list logic [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] \
  [microns [$core yMax]]]] $dense $keepouts $::env(LANE_SPARE_PITCH) $::env(LANE_SPARE_MIX) \
  [free_running_clock_net] $build/spares.txt
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_cell_usage > $build/place_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $build/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/place_hold.txt
report_wns
report_tns
report_wns -min

# summary: cells, threshold voltages, utilization and slack
set counts [dict create L 0 SL 0 R 0]
set area 0
set cells 0
set taps 0
set flops 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match TAPCELL* $master]} {
    incr taps
  }
  if {[string match SDFH* $master]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set logic [expr {$cells - $taps}]
set summary [open $build/place_summary.txt w]
puts $summary "cells $cells"
puts $summary "taps $taps"
puts $summary "scan_flops $flops"
puts $summary [format "slvt_share %.1f%% of all cells, %.1f%% of cells other than taps" \
  [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts SL] / $logic}]]
set core [[block] getCoreArea]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
puts $summary [format "setup_wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

write_db $build/place.odb
write_def $build/place.def
