source [file dirname [info script]]/common.tcl

read_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the block pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(LANE_M5_WIDTH) -spacing $::env(LANE_M5_SPACING) \
  -pitch $::env(LANE_M5_PITCH) -offset $::env(LANE_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(LANE_M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro straps
# A macro draws about 11 mA from each supply, too much for the one core strap pair that crosses
# it. Its own M5 straps keep a clearance from its pin edge (west in R0, east in MY), so that the
# router can still reach the pins on M4.
set macro [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [microns [$macro getWidth]]
set strap_width $::env(LANE_MACRO_STRAP_WIDTH)
set strap_spacing $::env(LANE_MACRO_STRAP_SPACING)
set strap_pitch $::env(LANE_MACRO_STRAP_PITCH)
set strap_count $::env(LANE_MACRO_STRAP_COUNT)
set strap_span [expr {($strap_count - 1) * $strap_pitch + 2 * $strap_width + $strap_spacing}]
set strap_start [expr {$::env(LANE_MACRO_STRAP_CLEARANCE) + $strap_width / 2}]
set strap_end [expr {$macro_width - $::env(LANE_MACRO_STRAP_CLEARANCE) - $strap_span + $strap_width / 2}]
foreach {orientation offset first} [list R0 $strap_start GROUND MY $strap_end POWER] {
  define_pdn_grid -name frame_buffer_$orientation -macro -cells fakeregfile_128x64 -orient $orientation \
    -voltage_domains CORE -halo 0
  add_pdn_stripe -grid frame_buffer_$orientation -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [format %.3f $offset] -number_of_straps $strap_count -starts_with $first
  # The wide rule's two-cut via lands 96 nm of M4 on a rail, an even multiple of M4's width that the
  # deck rejects wherever the macro's own pin is not drawn, as in the top's GDS. One row of three square
  # cuts lands 24 nm.
  add_pdn_connect -grid frame_buffer_$orientation -layers {M4 M5} -dont_use_vias M5_M4widePWR0p864 -max_rows 1
  add_pdn_connect -grid frame_buffer_$orientation -layers {M5 M6}
}

pdngen

# every supply shape and pin joined
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/pdn_$net.rpt
}

write_db $build/pdn.odb
