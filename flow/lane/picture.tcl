# Boxes of the final lane for its picture: macros, cells by kind, pins and the supply straps on M5 and M6.
read_db $::env(LANE_PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(LANE_PICTURE_BOXES) w]

proc box {out kind rect} {
  global units
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$rect xMin]) / $units}] \
    [expr {double([$rect yMin]) / $units}] [expr {double([$rect xMax]) / $units}] [expr {double([$rect yMax]) / $units}]]
}

box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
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
  box $out $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      box $out pin $shape
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M5 M6}} {
        box $out strap_$layer $shape
      }
    }
  }
}
close $out
