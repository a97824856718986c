# Supply stacks clear of macro-grid vias (sourced after pdngen by supply_taps.tcl)

# Where a macro edge lies under a TopMetal1 strap, pdngen carries the macro grid's Metal5
# pairs on to the far side of the strap. A followpin that crosses the same strap beside the
# macro gets a Metal1 to TopMetal1 stack whose TopVia1 cuts then sit 0.08 um from the pair's
# (TV1.b, 0.42 um) or whose Metal5 leaves a 0.15 um notch (M5.b, 0.21 um). Neither pdngen
# nor the router's checker sees this, so such stacks are removed here; the rail keeps the
# stacks on its other straps. Only geometry is read, so the step can run on a routed database.

set block [ord::get_db_block]
set cut_space [ord::microns_to_dbu 0.42]
set metal_space [ord::microns_to_dbu 0.21]
set bucket [ord::microns_to_dbu 20.0]

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

# Boxes of one layer in a placed via, in database units
proc via_boxes {box layer} {
  lassign [$box getViaXY] x y
  set found {}
  foreach shape [[via_of $box] getBoxes] {
    if {[[$shape getTechLayer] getName] eq $layer} {
      lappend found [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $found
}

# Gap between two boxes along the wider axis; 0 when they touch or overlap
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

proc hull {boxes} {
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc buckets {box size} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set i [expr {int(floor($x0 / $size))}]} {$i <= int(floor($x1 / $size))} {incr i} {
    for {set j [expr {int(floor($y0 / $size))}]} {$j <= int(floor($y1 / $size))} {incr j} {
      lappend keys "$i,$j"
    }
  }
  return $keys
}

# Supply shapes on Metal5 and TopVia1, and the stacks that start on Metal1
set stack_at {}
set items {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "Metal5"} {
          lappend items [list $box [$net getName] {} [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] {}]
        }
        continue
      }
      set key "[$net getName] [$box getViaXY]"
      dict lappend stack_at $key $box
      set cuts [via_boxes $box TopVia1]
      set metal [via_boxes $box Metal5]
      if {$cuts ne "" || $metal ne ""} {
        lappend items [list $box [$net getName] $key $metal $cuts]
      }
    }
  }
}

set stacks {}
dict for {key boxes} $stack_at {
  set layers {}
  foreach box $boxes {
    lappend layers [[[via_of $box] getBottomLayer] getName]
  }
  if {"Metal1" in $layers && [llength $boxes] >= 5} {
    dict set stacks $key $boxes
  }
}

set grid {}
for {set k 0} {$k < [llength $items]} {incr k} {
  lassign [lindex $items $k] box net key metal cuts
  foreach cell [buckets [hull [concat $metal $cuts]] $bucket] {
    dict lappend grid $cell $k
  }
}

# A stack is too close if its cuts come nearer than the rule to those of another via, or
# its Metal5 to Metal5 that it does not touch
set doomed {}
for {set k 0} {$k < [llength $items]} {incr k} {
  lassign [lindex $items $k] box net key metal cuts
  set near {}
  foreach cell [buckets [hull [concat $metal $cuts]] $bucket] {
    if {[dict exists $grid $cell]} {
      lappend near {*}[dict get $grid $cell]
    }
  }
  foreach other [lsort -unique -integer $near] {
    if {$other <= $k} continue
    lassign [lindex $items $other] other_box other_net other_key other_metal other_cuts
    if {$key ne "" && $key eq $other_key} continue
    if {![dict exists $stacks $key] && ![dict exists $stacks $other_key]} continue
    set clash 0
    foreach a $cuts {
      foreach b $other_cuts {
        if {[gap $a $b] < $cut_space} { set clash 1 }
      }
    }
    foreach a $metal {
      foreach b $other_metal {
        set distance [gap $a $b]
        if {$distance > 0 && $distance < $metal_space} { set clash 1 }
      }
    }
    if {!$clash} continue
    # Two stacks that clash are both removed
    foreach one [list $key $other_key] {
      if {[dict exists $stacks $one]} {
        dict set doomed $one 1
      }
    }
  }
}

foreach key [dict keys $doomed] {
  lassign $key net x y
  utl::info FLW 983 "$net followpin stack removed at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  foreach box [dict get $stacks $key] {
    odb::dbSBox_destroy $box
  }
}
utl::info FLW 984 "[dict size $doomed] followpin stacks removed"
