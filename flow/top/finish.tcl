set corners {ss ff}
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/reports.tcl
source $::env(TOP_LAYOUT_STEPS)
read_db $::env(TOP_BUILD)/$::env(TOP_FINAL_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(FLOW_THREADS)

# The platform gives the grid's M8 and M9 no resistance, which stops the drop analysis, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# fill
# Filler cells alone: decap cells placed after routing can break the spacing to wires already drawn.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# final database and DEF, written ahead of extraction, which drops the router's patches
set reports $::env(TOP_BUILD)
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

# router's checks
check_routes $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.txt

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/final.spef
}
report_corner_slacks $reports/final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.txt
report_check_types -min_pulse_width -violators >> $reports/final_summary.txt
report_clock_balance clk $reports/final_clock.txt [dict create ss $::env(TOP_LANE_LIB) ff $::env(TOP_LANE_FAST_LIB)]
report_clock_skew -clock clk -digits 1 >> $reports/final_clock.txt
report_checks -scenes ss -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/final_setup.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/final_hold.txt
report_design_area >> $reports/final_summary.txt

# static drop, fed at the bumps' points on M9
set table [open $::env(TOP_BUMP_TABLE)]
set net ""
set points {VDD {} VSS {}}
while {[gets $table line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} continue
  if {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    dict lappend points $net [list $x $y]
  }
}
close $table
foreach net {VDD VSS} {
  set vsrc [open $reports/final_$net.vsrc w]
  foreach point [dict get $points $net] {
    puts $vsrc "[lindex $point 0], [lindex $point 1], 1.6, [expr {$net eq "VDD" ? 0.63 : 0.0}]"
  }
  close $vsrc
  analyze_power_grid -net $net -corner ss -vsrc $reports/final_$net.vsrc -voltage_file $reports/final_$net.voltage.csv
}
