# spare list
set spares [dict create]
set groups [dict create]
set list [open $from/spares.txt]
foreach line [split [read $list] \n] {
  switch -- [lindex $line 0] {
    cell {
      lassign $line - name group kind master x y state
      dict set spares $name [dict create group $group kind $kind master $master x $x y $y state $state]
    }
    group {
      dict set groups [lindex $line 1] [lrange $line 2 end]
    }
  }
}
close $list

# edit
proc fail {message} {
  error "eco: $message"
}
set statements {}
set edit [open $::env(ECO_EDIT)]
set number 0
foreach line [split [read $edit] \n] {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell {
      if {[llength $words] < 4} { fail "line $number: a cell needs a name, a kind and its pins" }
      set pins [dict create]
      foreach pair [lrange $words 3 end] {
        if {![regexp {^(\w+)=(\S+)$} $pair -> pin signal]} { fail "line $number: no pin=signal in $pair" }
        dict set pins $pin $signal
      }
      lappend statements [list cell [lindex $words 1] [lindex $words 2] $pins $number]
    }
    connect {
      if {[llength $words] != 4} { fail "line $number: connect takes an instance, a pin and a signal" }
      lappend statements [list connect {*}[lrange $words 1 3] $number]
    }
    default {
      fail "line $number: unknown statement [lindex $words 0]"
    }
  }
}
close $edit

# An instance is named as in the layout, or as @port:NAME for the cell that drives that output port, whose name
# differs from layout to layout (port buffers).
proc eco_instance {name} {
  if {![regexp {^@port:(.+)$} $name -> port]} {
    return [[spare_block] findInst $name]
  }
  set bterm [[spare_block] findBTerm $port]
  if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the net of a signal, or the location (dbu) it is reached from when placing a cell
proc existing_net {signal number} {
  if {[regexp {^pin:(.+)/([^/]+)$} $signal -> name pin]} {
    set inst [eco_instance $name]
    if {$inst eq "NULL"} { fail "line $number: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "line $number: $name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "line $number: $name/$pin is on no net" }
    return $net
  }
  if {[regexp {^port:(.+)$} $signal -> name]} {
    set bterm [[spare_block] findBTerm $name]
    if {$bterm eq "NULL"} { fail "line $number: no port $name" }
    return [$bterm getNet]
  }
  return ""
}

proc net_location {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# where each new net is read: the instances that connect statements move onto it
set readers [dict create]
foreach statement $statements {
  if {[lindex $statement 0] ne "connect"} continue
  lassign $statement - name pin signal number
  if {[regexp {^new:(\S+)$} $signal -> net]} {
    set inst [eco_instance $name]
    if {$inst ne "NULL"} {
      dict lappend readers $net [$inst getLocation]
    }
  }
}

# spare choice: the free spare of the kind nearest the centre of the points it joins
set new_nets [dict create]
set touched [dict create]
set used {}
set placed [dict create]
set cells [dict create]
foreach statement $statements {
  if {[lindex $statement 0] ne "cell"} continue
  lassign $statement - cell kind pins number
  set points {}
  dict for {pin signal} $pins {
    set net [existing_net $signal $number]
    if {$net ne ""} {
      lappend points [net_location $net]
    } elseif {[regexp {^new:(\S+)$} $signal -> name] && [dict exists $placed $name]} {
      lappend points [dict get $placed $name]
    }
    if {[regexp {^new:(\S+)$} $signal -> name] && [dict exists $readers $name]} {
      lappend points {*}[dict get $readers $name]
    }
  }
  set points [lmap point $points { expr {[llength $point] ? $point : [continue]} }]
  if {![llength $points]} { fail "line $number: cell $cell joins no placed pin" }
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set best ""
  set distance 1e18
  dict for {name entry} $spares {
    if {[dict get $entry kind] ne $kind || [dict get $entry state] ne "free" || $name in $used} continue
    set d [expr {abs([spare_dbu [dict get $entry x]] - $cx) + abs([spare_dbu [dict get $entry y]] - $cy)}]
    if {$d < $distance} {
      set distance $d
      set best $name
    }
  }
  if {$best eq ""} { fail "line $number: no free spare of kind $kind" }
  lappend used $best
  dict set cells $cell $best
  set inst [[spare_block] findInst $best]
  if {$inst eq "NULL"} { fail "line $number: spare $best is listed but not in the layout" }
  dict set spares $best state used
  puts [format "eco: %s (%s) on %s, %.1f um from the centre of its pins" $cell $kind $best [spare_um $distance]]

  # pins: inputs leave the tie net for their signal, the output drives a new net
  set group [dict get $spares $best group]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    if {![dict exists $pins $pin]} {
      if {$kind eq "flop" && $pin in {CLK SE SI}} continue
      fail "line $number: cell $cell leaves pin $pin of $kind open"
    }
    if {$pin eq "CLK" && ![regexp {^pin:.+/CLK$} [dict get $pins $pin]]} {
      fail "line $number: a flop's clock can only join the clock pin of a register"
    }
    set signal [dict get $pins $pin]
    set net [existing_net $signal $number]
    if {$net eq ""} {
      if {$signal eq "const0"} {
        set net [[spare_block] findNet spare_${group}_tie]
      } elseif {$signal eq "const1"} {
        set net [[spare_block] findNet spare_${group}_high]
      } elseif {[regexp {^new:(\S+)$} $signal -> name]} {
        if {![dict exists $new_nets $name]} {
          dict set new_nets $name [odb::dbNet_create [spare_block] eco_$name]
        }
        set net [dict get $new_nets $name]
      } else {
        fail "line $number: unknown signal $signal"
      }
      if {$net eq "NULL"} { fail "line $number: no net for $signal in group $group" }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched [$net getName] $net
    if {[$mterm getIoType] eq "OUTPUT" && [regexp {^new:(\S+)$} $signal -> name]} {
      dict set placed $name [$inst getLocation]
    }
  }
  $inst setDoNotTouch 1
}

# pins moved between nets
foreach statement $statements {
  if {[lindex $statement 0] ne "connect"} continue
  lassign $statement - name pin signal number
  if {[dict exists $cells $name]} {
    set name [dict get $cells $name]
  }
  set inst [eco_instance $name]
  if {$inst eq "NULL"} { fail "line $number: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "line $number: $name has no pin $pin" }
  $inst setDoNotTouch 0
  set net [existing_net $signal $number]
  if {$net eq ""} {
    if {![regexp {^new:(\S+)$} $signal -> new] || ![dict exists $new_nets $new]} {
      fail "line $number: $signal is no net of the design or of the edit"
    }
    set net [dict get $new_nets $new]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  if {[string match spare_* $name]} {
    $inst setDoNotTouch 1
  }
  dict set touched [$net getName] $net
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# Cells whose outputs no longer reach a load are freed: their inputs go to the nearest group's tie-low net,
# and their drivers are looked at in turn.
proc nearest_tie {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set distance 1e18
  dict for {group entry} $::groups {
    set d [expr {abs([spare_dbu [lindex $entry 1]] - $x) + abs([spare_dbu [lindex $entry 2]] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $group
    }
  }
  return [[spare_block] findNet spare_${best}_tie]
}
proc unloaded {net} {
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
set freed {}
set queue [dict values $touched]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {![unloaded $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || [$master isSequential]} continue
    set open 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && ![unloaded [$output getNet]]} {
        set open 0
      }
    }
    if {!$open} continue
    set tie [nearest_tie $inst]
    $tie setDoNotTouch 0
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set driven [$input getNet]
      if {[$driven getSigType] in {POWER GROUND}} continue
      dict set touched [$driven getName] $driven
      $input disconnect
      $input connect $tie
      lappend queue $driven
    }
    $tie setDoNotTouch 1
    dict set touched [$tie getName] $tie
    $iterm disconnect
    lappend freed [$inst getName]
  }
}
puts "eco: [llength $freed] cells freed and tied: $freed"
foreach net [dict values $touched] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# routing of the touched nets alone
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose
set_thread_count $route_threads
detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1
set_thread_count $flow_threads
drt::check_drc -output_file $build/final_drc.rpt

