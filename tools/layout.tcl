# laypnr's own commands and options in the layout stages of both levels: another tool needs only its own copy of these procs

# clock tree whose skew, routing reserve included, stays within the bound (laypnr's -max_skew), with leaf clusters
# of up to size registers over at most diameter microns
proc build_clock_tree {buffers root skew size diameter} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $skew -sink_clustering_size $size \
    -sink_clustering_max_diameter $diameter
}

# setup repair on global routes that changes the cells of failing paths alone (-few_cells)
proc repair_setup_on_routes {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# Hold repair that mends the ends under the margin and gives the others nothing (-hold_missed_only): laypnr
# otherwise pads every narrow end for coupling.
proc repair_hold_on_routes {margin} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent 60 -hold_missed_only
}

# repair on extracted wires in rounds that are routed, extracted again and kept only where they gain
proc repair_extracted {setup_margin hold_margin rules slew_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args [list -slew_margin $slew_margin] \
    -hold_args {-max_buffer_percent 60 -hold_missed_only}
}

# the detailed router's rule check of the routed design, routing nothing
proc check_routes {file} {
  detailed_route -check_only -output_drc $file
}
