source [file dirname [info script]]/common.tcl

read_stage place

# the scan outputs are not part of the function, so the copy for the equivalence check leaves them out
foreach bterm [[block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# free spare cells, listed by name, and the tie nets that only they use
set list [open $build/spares.txt]
set removed 0
foreach line [split [read $list] \n] {
  if {[lindex $line 0] ne "cell" || [lindex $line 7] ne "free"} continue
  set inst [[block] findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    error "equivalence: spare [lindex $line 1] is listed but not in the layout"
  }
  odb::dbInst_destroy $inst
  incr removed
}
close $list
foreach net [[block] getNets] {
  if {[string match spare_* [$net getName]] && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "equivalence: $removed free spare cells left out"
write_verilog $::env(EQUIV_NETLIST)
