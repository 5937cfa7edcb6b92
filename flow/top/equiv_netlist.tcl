set from $::env(EQUIV_FROM)
foreach name {final.odb spares.txt} {
  if {![file exists $from/$name]} {
    error "equivalence: $from/$name does not exist"
  }
}

# The database holds the kit's and the lane abstract's LEF, as in the top's later stages.
read_db $from/final.odb
set block [[[ord::get_db] getChip] getBlock]
if {[$block findInst u_lane0] eq "NULL" || [[[$block findInst u_lane0] getMaster] getName] ne "wfe_lane"} {
  error "equivalence: $from/final.odb has no lane u_lane0"
}

# scan outputs
# The top's chains are stitched in layout and the RTL ties their outputs low, so the whole port goes on both sides.
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr ports
  }
}
puts "equivalence: $ports scan output bits left out"

# fill and taps
set physical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "equivalence: $physical fill and tap cells left out"

# free spares, logic first
# A free tie cell stays while a used spare still takes its constant.
set list [open $from/spares.txt]
set free {}
foreach line [split [read $list] \n] {
  if {[lindex $line 0] eq "cell" && [lindex $line 7] eq "free"} {
    lappend free [list [lindex $line 1] [lindex $line 3]]
  }
}
close $list
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set spares 0
foreach pass {logic ties} {
  foreach entry $free {
    lassign $entry name kind
    if {($kind in {tielo tiehi}) != ($pass eq "ties")} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "equivalence: spare $name is listed but not in the layout"
    }
    if {$pass eq "ties"} {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spares
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "equivalence: $spares of [llength $free] free spare cells left out"

write_verilog $::env(EQUIV_NETLIST)
