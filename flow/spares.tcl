# Spare cell groups for metal-only changes. Each group holds the mix of SPARE_MIX (kind, master, count) in two
# runs of abutting cells on neighbouring rows, placed on free sites as FIXED and dont_touch, so that legalisation
# moves the logic around them and no repair resizes them. Inputs go to the group's tie-low cell and outputs stay
# open. The flop's clock pin joins the free-running clock net, so that the tree reaches it.

proc spare_block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc spare_um {value} {
  return [expr {double($value) / [[spare_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
  return [expr {round($value * [[spare_block] getDbUnitsPerMicron])}]
}

# intervals [x0 x1) in dbu that cells may not take, per row, from fixed cells, blocks and hard blockages
proc spare_occupied_rows {} {
  set block [spare_block]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![$master isBlock] &&
        [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach item $boxes {
      lassign $item x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        lappend taken [list $x0 $x1]
      }
    }
    lappend rows [list $row $taken]
  }
  return $rows
}

# leftmost site origin at or after x where width fits the row without a taken interval, searched both ways from x
proc spare_fit {row taken x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set best {}
  foreach direction {1 -1} {
    set start [expr {$origin + (($x - $origin) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      set x0 [expr {$start + $direction * $step * $site}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax]} break
      set clear 1
      foreach interval $taken {
        if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        if {![llength $best] || abs($x0 - $x) < abs([lindex $best 0] - $x)} {
          set best [list $x0]
        }
        break
      }
    }
  }
  return $best
}

# grid points of a region box (microns), at the centres of a grid of cells no wider than pitch
proc spare_grid {x0 y0 x1 y1 pitch} {
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch - 1e-6)))}]
  set lines [expr {max(1, int(ceil(($y1 - $y0) / $pitch - 1e-6)))}]
  set points {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * ($i + 0.5) / $columns}] \
        [expr {$y0 + ($y1 - $y0) * ($j + 0.5) / $lines}]]
    }
  }
  return $points
}

# A point inside a block's box widened by the halo moves to the nearest edge of that box when the edge is
# within a third of a pitch, and is dropped otherwise.
proc spare_clear_point {point keepouts pitch} {
  lassign $point x y
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] \
      [list 0 [expr {$y1 - $y}]]]
    set move [lindex [lsort -real -index 0 [lmap item $moves {
      list [expr {abs([lindex $item 0]) + abs([lindex $item 1])}] {*}$item
    }]] 0]
    if {[lindex $move 0] > $pitch / 3.0} {
      return {}
    }
    set x [expr {$x + [lindex $move 1] + ([lindex $move 1] < 0 ? -0.5 : [lindex $move 1] > 0 ? 0.5 : 0)}]
    set y [expr {$y + [lindex $move 2] + ([lindex $move 2] < 0 ? -0.5 : [lindex $move 2] > 0 ? 0.5 : 0)}]
  }
  return [list $x $y]
}

# one group at x, y (microns): cells in two runs on the two rows nearest y that fit them
proc spare_group {name x y mix clock_net rows_var list_var} {
  upvar $rows_var rows
  upvar $list_var records
  set block [spare_block]
  set db [ord::get_db]

  # cells of the group, the two runs balanced by width
  set cells {}
  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index $master]
    }
  }
  set runs {{} {}}
  set widths {0 0}
  foreach cell [lsort -integer -decreasing -command {apply {{a b} {
      expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $cells] {
    set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset runs $side [concat [lindex $runs $side] [list $cell]]
    lset widths $side [expr {[lindex $widths $side] + [[lindex $cell 2] getWidth]}]
  }

  # rows nearest the point whose span holds the point
  set target_x [spare_dbu $x]
  set target_y [spare_dbu $y]
  set candidates {}
  set index 0
  foreach entry $rows {
    set box [[lindex $entry 0] getBBox]
    if {$target_x >= [$box xMin] - [spare_dbu 2.0] && $target_x <= [$box xMax] + [spare_dbu 2.0]} {
      lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}] $index]
    }
    incr index
  }
  set placed {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    if {[llength $placed] == 2} break
    set row_index [lindex $candidate 1]
    lassign [lindex $rows $row_index] row taken
    if {$row_index in [lmap item $placed { lindex $item 0 }]} continue
    set run [lindex $runs [llength $placed]]
    set width [lindex $widths [llength $placed]]
    set origin [spare_fit $row $taken [expr {$target_x - $width / 2}] $width]
    if {![llength $origin] || abs($origin - ($target_x - $width / 2)) > [spare_dbu 4.0]} continue
    lappend placed [list $row_index $origin $run $width]
  }
  if {[llength $placed] < 2} {
    puts "spares: group $name at [format {%.1f %.1f} $x $y] finds no free rows, dropped"
    return 0
  }

  # instances, placed and tied
  set tie_net [odb::dbNet_create $block spare_${name}_tie]
  set tie_nets [list $tie_net]
  foreach item $placed {
    lassign $item row_index origin run width
    lassign [lindex $rows $row_index] row taken
    set x_at $origin
    foreach cell $run {
      lassign $cell kind index master
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $x_at [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        } elseif {$kind eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
          set high_net [odb::dbNet_create $block spare_${name}_high]
          lappend tie_nets $high_net
          $iterm connect $high_net
        } elseif {$kind eq "flop" && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend records [format "cell %s %s %s %s %.3f %.3f free" [$inst getName] $name $kind [$master getName] \
        [spare_um $x_at] [spare_um [[$row getBBox] yMin]]]
      set x_at [expr {$x_at + [$master getWidth]}]
    }
    lset rows $row_index 1 [concat $taken [list [list $origin [expr {$origin + $width}]]]]
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  return 1
}

# centre of the instances whose names begin with each prefix, as {region x y} points in microns
proc spare_dense_points {pairs} {
  set points {}
  foreach {region prefix} $pairs {
    set xs {}
    set ys {}
    foreach inst [[spare_block] getInsts] {
      if {[string first $prefix [$inst getName]] != 0} continue
      set box [$inst getBBox]
      lappend xs [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $xs]} {
      error "spares: no instance name begins with $prefix for the region $region"
    }
    lappend points [list $region [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  return $points
}

# Inserts the groups of every region and dense point. regions: {name x0 y0 x1 y1 ?mix?} boxes in microns, with a
# mix of their own where it differs; dense:
# {name x y} points; keepouts: block boxes in microns widened by their halo.
proc insert_spares {regions dense keepouts pitch mix clock_net list_file} {
  set rows [spare_occupied_rows]

  # abutting blocks make one keep-out
  set merged 1
  while {$merged} {
    set merged 0
    set boxes {}
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set index 0} {$index < [llength $boxes]} {incr index} {
        lassign [lindex $boxes $index] u0 v0 u1 v1
        if {$x0 <= $u1 && $x1 >= $u0 && $y0 <= $v1 && $y1 >= $v0} {
          lset boxes $index [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] \
            [expr {max($y1, $v1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend boxes $box
      }
    }
    set keepouts $boxes
  }

  set records {}
  set groups 0
  set dropped 0
  foreach region $regions {
    lassign $region region_name x0 y0 x1 y1 region_mix
    if {$region_mix eq ""} {
      set region_mix $mix
    }
    foreach point [spare_grid $x0 $y0 $x1 $y1 $pitch] {
      set point [spare_clear_point $point $keepouts $pitch]
      if {![llength $point]} {
        incr dropped
        continue
      }
      set name [format g%02d $groups]
      if {[spare_group $name {*}$point $region_mix $clock_net rows records]} {
        lappend records [format "group %s %s %.3f %.3f" $name $region_name {*}$point]
        incr groups
      } else {
        incr dropped
      }
    }
  }
  foreach point $dense {
    lassign $point region_name x y
    set name [format g%02d $groups]
    if {[spare_group $name $x $y $mix $clock_net rows records]} {
      lappend records [format "group %s %s %.3f %.3f" $name $region_name $x $y]
      incr groups
    }
  }
  global_connect
  set file [open $list_file w]
  puts $file "# spare cells, written by the layout's placement stage"
  foreach kind {group cell} {
    foreach record $records {
      if {[lindex $record 0] eq $kind} {
        puts $file $record
      }
    }
  }
  close $file
  puts "spares: $groups groups, $dropped grid points inside blocks, [llength [lsearch -all $records cell*]] cells"
}

# The spare flops' clock pins leave the net ahead of the tree builder, which would otherwise give the ungated
# flops spread over the core a tree level of their own and move every branch. Each hangs on the leaf buffer that
# stands nearest once the tree is built, of the free-running tree or, through_gates set, of any branch, and is
# kept from then on. Buffers placed for a purpose,
# such as the macros' trunks, are left alone, since their load sets the arrival that they were placed for.
proc release_spare_flops {} {
  set flops {}
  foreach inst [[spare_block] getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    lappend flops $inst
  }
  return $flops
}

proc hang_spare_flops {flops root_net {through_gates 0} {leaf_pattern clkbuf_leaf_*}} {
  set drivers {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$through_gates && [string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
        continue
      }
      if {![regexp {^(BUF|CKINV|INV)} $master]} continue
      if {[string match $leaf_pattern [$inst getName]]} {
        lappend drivers $inst
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  if {![llength $drivers]} {
    error "spares: no buffer on the free-running tree of [$root_net getName]"
  }
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set nearest ""
    set distance 1e18
    foreach driver $drivers {
      lassign [$driver getLocation] u v
      set d [expr {abs($x - $u) + abs($y - $v)}]
      if {$d < $distance} {
        set distance $d
        set nearest $driver
      }
    }
    [$flop findITerm CLK] connect [[$nearest findITerm Y] getNet]
    $flop setDoNotTouch 1
  }
  puts "spares: [llength $flops] flops on the free-running tree of [$root_net getName]"
}

# net of the free-running clock: the one on most clock gates' clock pins
proc free_running_clock_net {} {
  set counts [dict create]
  foreach inst [[spare_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict incr counts [$net getName]
  }
  if {![dict size $counts]} {
    error "spares: no clock gate to find the free-running clock by"
  }
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [[spare_block] findNet $name]
}
