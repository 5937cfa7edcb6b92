source [file dirname [info script]]/common.tcl

# the placed database, or the final one of a metal-only change
read_stage [expr {[info exists ::env(EQUIV_STAGE)] ? $::env(EQUIV_STAGE) : "place"}]

# the scan outputs are not part of the function, so the copy for the equivalence check leaves them out
foreach bterm [[block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Free spare cells, listed by name, and the tie nets that only they use. A group's tie cells stay while a used
# spare still takes a constant from them.
set list [open $build/spares.txt]
set free {}
foreach line [split [read $list] \n] {
  if {[lindex $line 0] ne "cell" || [lindex $line 7] ne "free"} continue
  lappend free [list [lindex $line 1] [lindex $line 3]]
}
close $list
foreach net [[block] getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach pass {logic ties} {
  foreach entry $free {
    lassign $entry name kind
    if {($kind in {tielo tiehi}) != ($pass eq "ties")} continue
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "equivalence: spare $name is listed but not in the layout"
    }
    if {$pass eq "ties"} {
      set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [[block] getNets] {
  if {[string match spare_* [$net getName]] && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "equivalence: $removed free spare cells left out"
write_verilog $::env(EQUIV_NETLIST)
