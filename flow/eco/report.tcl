set list [open $build/spares.txt w]
puts $list "# spare cells, written by the layout's placement stage and updated by the metal-only change"
dict for {group entry} $groups {
  puts $list "group $group $entry"
}
dict for {name entry} $spares {
  puts $list [format "cell %s %s %s %s %s %s %s" $name [dict get $entry group] [dict get $entry kind] \
    [dict get $entry master] [dict get $entry x] [dict get $entry y] [dict get $entry state]]
}
close $list

# report: spares used, nets and layers changed, wire, slack before and after, run time
set report [open $build/eco_report.txt w]
puts $report "spares_used [llength $used]"
set kinds [dict create]
foreach name $used {
  dict incr kinds [dict get $spares $name kind]
}
dict for {kind count} $kinds {
  puts $report "spares_used_$kind $count"
}
puts $report "cells_freed [llength $freed]"
puts $report "nets_changed [dict size $touched]"
set nets [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $nets $name
}
close $nets
puts $report "before $before"
puts $report "after $after"
set markers 0
set drc [open $build/final_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts $report "router_drc_markers $markers"
puts $report "run_time [expr {[clock seconds] - $started}] s"
close $report
