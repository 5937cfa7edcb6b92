source [file dirname [info script]]/../lane/common.tcl

read_kit
read_verilog $::env(LANE_NETLIST)
link_design wfe_lane
read_constraints

# floorplan of the frozen lane
# The base database after its power grid holds the outline, rows, tracks, pins, macros, taps and
# grid, and nothing that depends on the netlist. Its DEF goes in without the base netlist: the
# nets and the unplaced cells are left out, since the floorplan reader would join them to the new
# netlist. Taps and supply nets are created first, because that reader only places what exists.
set base [open $::env(RANGE_BASE_DEF)]
set floorplan [open $build/base_floorplan.def w]
set section ""
set kept {}
set taps 0
set macros 0
while {[gets $base line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS) (\d+) ;} $line -> section]} {
    continue
  }
  if {[regexp {^END (COMPONENTS|NETS)} $line]} {
    if {$section eq "COMPONENTS"} {
      puts $floorplan "COMPONENTS [llength $kept] ;"
      foreach entry $kept {
        puts $floorplan $entry
      }
      puts $floorplan "END COMPONENTS"
    }
    set section ""
    continue
  }
  if {$section eq "NETS"} continue
  if {$section eq "COMPONENTS"} {
    if {![regexp {^\s*- (\S+) (\S+) } $line -> name master_name]} {
      error "import: component line '$line'"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "import: no master $master_name for $name"
    }
    if {[$master isBlock]} {
      if {[[block] findInst $name] eq "NULL"} {
        error "import: macro $name of the base is not in the new netlist"
      }
      incr macros
      lappend kept $line
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      odb::dbInst_create [block] $master $name
      incr taps
      lappend kept $line
    }
    continue
  }
  puts $floorplan $line
}
close $base
close $floorplan
puts "import: $macros macros and $taps taps of the base"

# supply nets and their pins, for the grid and the M6 pin shapes
foreach {net type} {VDD POWER VSS GROUND} {
  set supply [odb::dbNet_create [block] $net]
  $supply setSpecial
  $supply setSigType $type
  set pin [odb::dbBTerm_create $supply $net]
  $pin setIoType INOUT
  $pin setSigType $type
  $pin setSpecial
}

read_def -floorplan_initialize $build/base_floorplan.def
set_routing_layers -signal $::env(LANE_ROUTING_LAYERS)

# everything of the base found its place
set faults {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {([$master isBlock] || [$master getType] eq "CORE_WELLTAP") && ![$inst isFixed]} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![llength [$bterm getBPins]]} {
    lappend faults "pin [$bterm getName] has no shape"
  }
}
foreach net {VDD VSS} {
  if {![llength [[[block] findNet $net] getSWires]]} {
    lappend faults "$net has no grid"
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "import: $fault"
  }
  error "import: [llength $faults] items of the base floorplan are missing"
}

# scan flops, as in the base floorplan
source $::env(FLOW_DIR)/scan_swap.tcl

# every supply pin on the grid
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/pdn_$net.rpt
}

report_design_area
write_db $build/pdn.odb
