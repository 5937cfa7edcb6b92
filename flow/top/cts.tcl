set corners {ss ff}
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/reports.tcl
source $::env(TOP_LAYOUT_STEPS)
read_db $::env(TOP_BUILD)/placed.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree runs on M5 and above: its estimate takes M5 (19 ohm/um) rather than the kit's 51 ohm/um average.
set_wire_rc -clock -layer M5

# clock mux
# Synthesis is free to map the mux of u_clock_mux to an SLVT cell, and the tree builder sizes its root driver
# with every Vt, but every cell on the clock path must be LVT. The cell that takes both clock ports gets the
# LVT master of the same function and size ahead of the tree and again behind it, and is kept from repair.
proc port_loads {port} {
  set net [get_nets -of_objects [get_ports $port]]
  return [lsort -unique [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    get_full_name [$pin instance]
  }]]
}
set scan_clock_loads [port_loads scan_clk]
set clock_muxes [lmap name [port_loads clk] { if {$name ni $scan_clock_loads} continue; set name }]
if {[llength $clock_muxes] != 1} {
  error "cts: [llength $clock_muxes] cells take both clk and scan_clk ($clock_muxes), one expected"
}

proc keep_lvt {names} {
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    regsub {_ASAP7_75t_(SL|R)$} $master {_ASAP7_75t_L} lvt_master
    unset_dont_touch [get_cells $name]
    if {$lvt_master ne $master} {
      replace_cell [get_cells $name] [get_lib_cells */$lvt_master]
    }
    set_dont_touch [get_cells $name]
    puts "cts: clock mux $name from $master to [get_property [get_cells $name] ref_name]"
  }
}

# Synthesis maps the mux to a product of three sums, the third of them (clk + scan_clk) a consensus term, so each
# clock reaches the output by two arcs (17 and 33 ps at FF). Hold from a port earns no credit for the common clock
# path and pays the gap between them, and so do hops whose clocks leave the mux by different arcs. The consensus
# term is dropped: scan_mode changes only while both clocks are stopped (integration notes, Clocks and the clock
# mux), so the mux needs no cover against a glitch.
proc drop_consensus {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^OA222x2_ASAP7_75t_(\w+)$} $master -> vt]} {
    puts "cts: clock mux $name is $master, kept as it is"
    return
  }
  set clock_nets [lmap port {clk scan_clk} { [$block findBTerm $port] getNet }]
  set pairs {}
  set consensus {}
  foreach term {A B C} {
    set nets [lmap pin {1 2} { [$inst findITerm $term$pin] getNet }]
    if {[lindex $nets 0] in $clock_nets && [lindex $nets 1] in $clock_nets} {
      lappend consensus $term
    } else {
      lappend pairs $nets
    }
  }
  if {[llength $consensus] != 1} {
    puts "cts: clock mux $name has no consensus term, kept as it is"
    return
  }
  set output [[$inst findITerm Y] getNet]
  set location [$inst getLocation]
  unset_dont_touch [get_cells $name]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_$vt] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach term {A B} nets $pairs {
    [$inst findITerm ${term}1] connect [lindex $nets 0]
    [$inst findITerm ${term}2] connect [lindex $nets 1]
  }
  [$inst findITerm Y] connect $output
  puts "cts: clock mux $name from $master to OA22x2_ASAP7_75t_$vt, consensus term $consensus dropped"
}
foreach name $clock_muxes {
  drop_consensus $name
}
keep_lvt $clock_muxes

# lanes' clock pins off the tree
# With the lanes' pins among its sinks, the tree spans the whole die and reaches the strip's registers through
# 14 to 16 buffers, since every register must wait for the lanes' insertion delay. The tree is built for the
# strip alone, and each lane gets a branch of its own afterwards.
set block [ord::get_db_block]
set lane_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend lane_pins $pin
}

# clock tree
source $::env(FLOW_DIR)/spares.tcl
set spare_flops [release_spare_flops]
estimate_parasitics -placement
build_clock_tree $::env(TOP_CLOCK_BUFFERS) $::env(TOP_CLOCK_ROOT) $::env(TOP_CLOCK_SKEW) $::env(TOP_CLOCK_CLUSTER_SIZE) \
  $::env(TOP_CLOCK_CLUSTER_DIAMETER)
keep_lvt $clock_muxes

# mean arrival of the registers at each corner
proc mean_arrivals {clock} {
  set sums {}
  set counts {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} continue
    dict for {scene time} [pin_arrivals $pin $clock] {
      dict incr counts $scene
      dict set sums $scene [expr {([dict exists $sums $scene] ? [dict get $sums $scene] : 0.0) + $time}]
    }
  }
  return [dict map {scene sum} $sums { expr {$sum / [dict get $counts $scene]} }]
}

# a clock buffer at x, y (microns), fed from net, driving a new net
proc clock_buffer {master name net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu) - [[$buffer getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# lane tree
# The lanes' pins get a tree of their own from the clock mux: a root buffer beside the mux, a buffer at the
# centre of the west half and at the centre of the strip, then one buffer for each lane at the strip's top edge
# under its pin. A north lane's buffer drives the wire across the south lane to a repeater in the horizontal
# channel, which keeps the slew at its pin sharp. The lanes lie up to 420 um east of the mux, so their registers
# land behind the strip's mean arrival, which costs hold on broadcast paths into the lanes near the centre and
# gives it to the lanes' results. Each lane's buffer takes the size that brings its registers nearest the set
# lateness at both corners once its insertion delay is added.
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set strip_y 15.0
set root_master $::env(TOP_CLOCK_ROOT)
set mux [$block findInst [lindex $clock_muxes 0]]
set mux_output [lindex [lmap iterm [$mux getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }] 0]
lassign [$mux getLocation] mux_x mux_y
set lane_root [clock_buffer $root_master lane_clkbuf_root $mux_output [expr {$mux_x / double($dbu) + 2}] \
  [expr {$mux_y / double($dbu)}]]
set root_net [[$lane_root findITerm Y] getNet]
set halves {}
set lane_buffers [list $lane_root]
foreach side {west east} at {0.25 0.5} {
  set buffer [clock_buffer $root_master lane_clkbuf_$side $root_net [expr {$die_width * $at}] $strip_y]
  dict set halves $side [[$buffer findITerm Y] getNet]
  lappend lane_buffers $buffer
}

# one lane's branch, as the list of its cells
proc lane_branch {pin master feed x strip_top row_height} {
  set lane [[$pin getInst] getName]
  set pin_y [expr {[[$pin getBBox] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$pin_y <= $strip_top + 1} {
    set buffer [clock_buffer $master ${lane}_clkbuf $feed $x [expr {$strip_top - 3 * $row_height}]]
    $pin connect [[$buffer findITerm Y] getNet]
    return [list $buffer]
  }
  set buffer [clock_buffer $master ${lane}_clkbuf $feed [expr {$x + 3}] [expr {$strip_top - 3 * $row_height}]]
  set repeater [clock_buffer [lindex $::env(TOP_CLOCK_BUFFERS) 0] ${lane}_clkrep [[$buffer findITerm Y] getNet] \
    $x [expr {$pin_y - 3 * $row_height}]]
  $pin connect [[$repeater findITerm Y] getNet]
  return [list $buffer $repeater]
}

set means [mean_arrivals clk]
set insertion [dict create ss [lane_insertion $::env(TOP_LANE_LIB)] ff [lane_insertion $::env(TOP_LANE_FAST_LIB)]]
set lateness $::env(TOP_CLOCK_LANE_LATENESS)
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strip_top [tcl::mathfunc::min {*}[lmap pin $lane_pins { expr {[[$pin getBBox] yMin] / double($dbu)} }]]
foreach pin $lane_pins {
  set lane [[$pin getInst] getName]
  set x [expr {[[$pin getBBox] xMin] / double($dbu)}]
  set feed [dict get $halves [expr {$x < 0.375 * $die_width ? "west" : "east"}]]
  set best {}
  foreach master $::env(TOP_CLOCK_LANE_BUFFERS) {
    set cells [lane_branch $pin $master $feed $x $strip_top $row_height]
    estimate_parasitics -placement
    set error 0.0
    set gaps {}
    dict for {scene time} [pin_arrivals [get_pins $lane/clk] clk] {
      set gap [expr {$time + [dict get $insertion $scene] - [dict get $means $scene]}]
      lappend gaps $scene [format %+.1f $gap]
      set error [expr {max($error, abs($gap - $lateness))}]
    }
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $master $gaps]
    }
    $pin disconnect
    foreach cell $cells {
      set output [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
  }
  lassign $best error master gaps
  lappend lane_buffers {*}[lane_branch $pin $master $feed $x $strip_top $row_height]
  puts "cts: $lane/clk by $master, from the mean: $gaps ps"
}

# lane branch wires
# Sign-off's extraction takes each straight wire as one resistor with all of its coupling at the far end, where the
# flow's extraction spreads the coupling along the wire, so sign-off reads a long run of the lanes' branch up to
# 21 ps slower. Triple spacing cuts the coupling that this error multiplies. A wider rule is not used, since the
# router tapers it to the default width while the estimates before routing take it at full width.
create_ndr -name lane_clock -spacing *3
foreach buffer $lane_buffers {
  assign_ndr -ndr lane_clock -net [[[$buffer findITerm Y] getNet] getName]
}

# spare flops
# The free-running net drives the clock gates alone, so the spare flops hang on the leaves of gated branches.
hang_spare_flops $spare_flops $mux_output 1
detailed_placement

# port budgets from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# report
set reports $::env(TOP_BUILD)
report_clock_balance clk $reports/cts_clock.txt [dict create ss $::env(TOP_LANE_LIB) ff $::env(TOP_LANE_FAST_LIB)]
report_clock_skew -clock clk -digits 1 >> $reports/cts_clock.txt
report_corner_slacks $reports/cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_summary.txt

write_db $::env(TOP_BUILD)/cts.odb
