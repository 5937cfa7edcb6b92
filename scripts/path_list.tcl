# Worst setup paths of a routed level at the slow corner in one mode, one line an endpoint, for scripts/path_groups.py.
# PATHS_DB, PATHS_SPEF, PATHS_SDC, MODE, PATHS_LIBS (slow cells, macros and for the top the lane's slow view),
# PATHS_LEFS, PATHS_COUNT and PATHS_OUT name the inputs and the list.
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set_thread_count $::env(PATHS_THREADS)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set paths [find_timing_paths -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack]
set out [open $::env(PATHS_OUT) w]
puts $out "# slack_ps\tstartpoint\tendpoint\tlevels\tlane_pins"
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set points [get_property $path points]
  set lane_pins {}
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    # a pin of a hardened lane (the top level's paths into or out of a lane)
    if {[regexp {^u_lane[0-7]/[^/]+$} $name]} {
      lappend lane_pins $name
    }
  }
  puts $out [format "%.1f\t%s\t%s\t%d\t%s" $slack $start $end [llength $points] [join [lsort -unique $lane_pins] ,]]
}
close $out
puts "path_list: [llength $paths] endpoints in $::env(PATHS_OUT)"
