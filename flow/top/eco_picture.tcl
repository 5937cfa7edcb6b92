# Boxes of a changed top around the cells of its edit, for its picture: cells by kind, the spares that the edit
# used, free spares, and the wires of the changed nets.
read_db $::env(ECO_PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the window: the used spares and the instances on their nets, widened by a margin
set used {}
set channel [open $::env(ECO_PICTURE_SPARES)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "cell" && [lindex $line 7] eq "used"} {
    lappend used [lindex $line 1]
  }
}
close $channel
if {![llength $used]} {
  error "picture: $::env(ECO_PICTURE_SPARES) lists no used spare"
}
set first [$block findInst [lindex [lsort $used] 0]]
set box [$first getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach iterm [$first getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_* [$net getName]]} continue
  foreach other [$net getITerms] {
    set box [[$other getInst] getBBox]
    if {[[[$other getInst] getMaster] isBlock]} continue
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
# square, within the die
set margin [expr {round($::env(ECO_PICTURE_MARGIN) * $units)}]
set side [expr {max($x1 - $x0, $y1 - $y0) + 2 * $margin}]
set die [$block getDieArea]
set left [expr {max([$die xMin], min(($x0 + $x1 - $side) / 2, [$die xMax] - $side))}]
set bottom [expr {max([$die yMin], min(($y0 + $y1 - $side) / 2, [$die yMax] - $side))}]
set window [list $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]]

set out [open $::env(ECO_PICTURE_BOXES) w]
proc box {kind x0 y0 x1 y1} {
  global out units window
  lassign $window w0 v0 w1 v1
  if {$x1 <= $w0 || $x0 >= $w1 || $y1 <= $v0 || $y0 >= $v1} return
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double(max($x0, $w0)) / $units}] \
    [expr {double(max($y0, $v0)) / $units}] [expr {double(min($x1, $w1)) / $units}] [expr {double(min($y1, $v1)) / $units}]]
}
box die {*}$window

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
  } elseif {$name in $used} {
    set kind used
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[string match ICG* $master] || [string match clkbuf* $name]} {
    set kind clock
  } elseif {[string match SDFH* $master]} {
    set kind flop
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  box $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# wires of the changed nets
set channel [open $::env(ECO_PICTURE_NETS)]
set shape [odb::dbShape]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    box wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
}
close $channel
close $out
