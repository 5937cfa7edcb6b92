# Sign-off reads this file once for each mode (func, shift), named by SIGNOFF_MODE or MODE. Synthesis and
# layout read it with no mode set, and then time both clocks with scan_mode and scan_en free, so that shift
# paths get hold repair.
set mode layout
foreach name {SIGNOFF_MODE MODE} {
  if {[info exists ::env($name)]} {
    set mode $::env($name)
    break
  }
}
if {$mode ni {layout func shift}} {
  error "wfe_top.sdc: unknown mode $mode"
}

# core clock
if {$mode ne "shift"} {
  create_clock -name clk -period 1000 [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
}

# scan shift clock
if {$mode ne "func"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 30 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

# Both clocks reach the registers only through u_clock_mux, which passes one of them at a time.
if {$mode eq "layout"} {
  set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]
}

# mode pins
if {$mode eq "func"} {
  # functional mode: the mux passes clk, every scan flop takes its D input and scan_clk is held low
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_clk]
}
if {$mode eq "shift"} {
  # scan shift: the mux passes scan_clk, every scan flop takes its SI input and clk is held low
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 0 [get_ports clk]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set result_outputs [get_ports {m*_axis_tdata[*] m*_axis_tuser[*] m*_axis_tvalid m*_axis_tlast}]
set_load 10 $result_outputs

source /opt/signoff/sdc.tcl

# ingress, against the core clock
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set ingress_outputs [get_ports s_axis_tready]
if {$mode ne "shift"} {
  set core [at_mean_arrival clk]
  set_input_delay {*}$core -max 400 $ingress_inputs
  set_input_delay {*}$core -min 0 $ingress_inputs
  set_output_delay {*}$core -max 400 $ingress_outputs
  set_output_delay {*}$core -min 0 $ingress_outputs
}

# results, against the core clock
set result_inputs [get_ports {m*_axis_tready}]
if {$mode ne "shift"} {
  set_input_delay {*}$core -max 450 $result_inputs
  set_input_delay {*}$core -min 0 $result_inputs
  set_output_delay {*}$core -max 450 $result_outputs
  set_output_delay {*}$core -min 0 $result_outputs
}

# reset
if {$mode ne "shift"} {
  # rst_n reaches only the clear pins of u_reset_sync's two flops, which assert asynchronously and release
  # after two edges. Through their clear arc it reaches only the D pins of the reset registers in u_reset, which
  # gate s_axis_tready and every tvalid at the pins, so no port follows rst_n between clock edges; the input keeps
  # a bound of one core cycle to those pins.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
}
if {$mode eq "func"} {
  # The release is synchronized in u_reset_sync and the assertion is taken by the reset registers, so the
  # input has no hold check.
  set_false_path -hold -from [get_ports rst_n]
}

# scan ports in the functional mode
if {$mode eq "func"} {
  set_input_delay {*}$core 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$core 0 [get_ports {scan_out[*]}]
  # The chains carry data only while scan_en is 1, so their top-level ports are timed in shift alone.
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# scan ports in layout, against the shift clock
if {$mode eq "layout"} {
  set shift [at_mean_arrival scan_clk]
  set scan_inputs [get_ports {scan_in[*] scan_en}]
  set_input_delay {*}$shift -max 2000 $scan_inputs
  set_input_delay {*}$shift -min 0 $scan_inputs
  # scan_mode is held by case analysis in every sign-off mode. It selects the clock in u_clock_mux, where its
  # hold check against the clocks would draw chains of hold buffers, so the layout leaves it untimed.
  set_false_path -from [get_ports scan_mode]
  # Scan shift holds rst_n to the shift clock like every port, which asks its release for a removal margin at
  # u_reset_sync: the layout times that edge early only, so that the bound above stays for setup.
  set_input_delay {*}$shift -min 0 [get_ports rst_n]
  set_output_delay {*}$shift -max 2000 [get_ports {scan_out[*]}]
  set_output_delay {*}$shift -min 0 [get_ports {scan_out[*]}]
}

# every port in scan shift, against the shift clock
if {$mode eq "shift"} {
  set shift [at_mean_arrival scan_clk]
  set shift_inputs [all_inputs -no_clocks]
  set_input_delay {*}$shift -max 2000 $shift_inputs
  set_input_delay {*}$shift -min 0 $shift_inputs
  set_output_delay {*}$shift -max 2000 [all_outputs]
  set_output_delay {*}$shift -min 0 [all_outputs]
}
