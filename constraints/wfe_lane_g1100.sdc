# 1.1 GHz grade: the functional clock at 909 ps and the lane's port budgets set for it; all else as in the
# 1.0 GHz grade's constraints.
# Times in ps, loads in fF. SIGNOFF_MODE (or MODE) selects func or shift; without it the layout
# flow gets functional timing with scan_en left free, so that shift paths get hold repair.
set lane_mode flow
foreach name {SIGNOFF_MODE MODE} {
  if {[info exists ::env($name)]} {
    set lane_mode $::env($name)
    break
  }
}
if {$lane_mode ni {flow func shift}} {
  error "wfe_lane.sdc: unknown mode $lane_mode"
}

# clk
if {$lane_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 909
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# modes
if {$lane_mode eq "func"} {
  # scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$lane_mode eq "shift"} {
  # the chains shift on every edge in shift mode
  set_case_analysis 1 [get_ports scan_en]
} else {
  # scan_en changes only between shift and capture, under the 10 ns shift clock
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # the hold check of scan_en moves back with the setup check
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the frame-buffer macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# A timing view for the top leaves the drivers out, since the top times its own.
set lane_inputs [all_inputs -no_clocks]
if {![info exists ::env(LANE_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers: the share of the cycle that the top's registers
# and wires take ahead of a lane input and after a lane output. Measured in flat timing of release 1.2's top
# with its lanes, they already take up to 711 ps ahead of an input (bc_key, lane 5) and 636 ps after an output
# (hold_req, lane 7), so the grade's 91 ps come out of the lane's share: 309 ps after an input, where its
# longest path took 277, and 259 ps ahead of an output, where its longest took 193.
set lane_input_budget 600
set lane_output_budget 620
# Input hold: the least that the top's registers and wires give at FF ahead of each input, measured the same
# way, less 5 ps and rounded down to 5 ps, where that stays above 0; the other inputs count on nothing.
set lane_input_hold {stall 30 bc_part_start* 25 bc_row_valid* 10 bc_valid 10 bc_peer_start* 5 bc_config 5}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$lane_mode eq "shift"} {
  set input_max 2000
  set output_max 2000
} else {
  set input_max $lane_input_budget
  set output_max $lane_output_budget
}

# broadcast, flow control, reset, configuration and scan inputs
set_input_delay {*}$outside -max $input_max $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
# the top's wires are the same in both modes, so the least delays hold in scan shift too
foreach {pattern delay} $lane_input_hold {
  set_input_delay {*}$outside -min $delay [get_ports $pattern]
}

# results, hold request and scan outputs
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
