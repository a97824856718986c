# Supply metal and via cuts of a layout, for current_density.py
if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(LAYOUT)
}
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]
puts $out "units [$block getDbUnitsPerMicron]"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "pitch [$layer getName] [$layer getPitch]"
  }
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set group 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]

  # Special wiring: stripes, followpins and via arrays with their enclosures
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [corners $box]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      incr group
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        set kind [expr {[$layer getType] eq "CUT" ? "cut $name $group" : "pad $name"}]
        puts $out "$kind [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]"
      }
    }
  }

  # Block pins, and the supply pins of macros and cells
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "wire $name [[$box getTechLayer] getName] [corners $box]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "wire" : "cell"}]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      puts $out "$kind $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}
close $out
