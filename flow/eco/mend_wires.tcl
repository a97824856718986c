# Routed wires that this OpenROAD build's detailed router reads as diagonal

# The router ends a segment at a turn only when the point after the turn is a plain one. A
# turn into a point with an extension is read as one diagonal segment from the start of the
# run to that point, and the router stops with DRT-1010. Each such turn is rewritten as a
# branch from the turn point, which ends the run there and keeps every shape, via and
# terminal in place. Nets that need no branch are left as they are.

# Rule of the path that the decoder has just opened, if any
proc ::eco_mend_path_rule {decoder} {
  if {[$decoder peek] != $::odb::dbWireDecoder_RULE} { return "" }
  $decoder next
  return [$decoder getRule]
}

# Records of a wire, in order, with the junction ids of its points and vias
proc ::eco_mend_decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set records {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    # Opcodes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point, 5 extended point,
    # 6 via, 7 tech via, 8 rect, 9 iterm, 10 bterm, 11 rule
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        lappend records [list path $layer $type [::eco_mend_path_rule $decoder]]
      }
      1 {
        set target [$decoder getJunctionValue]
        set type [$decoder getWireType]
        set rule [::eco_mend_path_rule $decoder]
        # The junction point follows the opcode, with its own id and possibly an extension.
        set op [$decoder next]
        set ext ""
        if {$op == $::odb::dbWireDecoder_POINT_EXT} {
          set ext [lindex [$decoder getPoint_ext] 2]
        } elseif {$op != $::odb::dbWireDecoder_POINT} {
          utl::error FLW 1031 "[[$wire getNet] getName]: junction without its point"
        }
        lappend records [list junction $target $type $rule $ext [$decoder getJunctionId] [$decoder getPoint]]
      }
      2 - 3 {
        set kind [expr {$op == $::odb::dbWireDecoder_SHORT ? "short" : "virtual"}]
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set target [$decoder getJunctionValue]
        lappend records [list $kind $layer $type [::eco_mend_path_rule $decoder] $target]
      }
      4 {
        lappend records [list point {*}[$decoder getPoint] "" $id]
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        lappend records [list point $x $y $ext $id]
      }
      6 {
        lappend records [list via [$decoder getVia] $id]
      }
      7 {
        lappend records [list tech_via [$decoder getTechVia] $id]
      }
      8 {
        # The Tcl wrapper of getRect takes no output arguments, so the four offsets are read
        # from the wire's data at the opcode.
        lappend records [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      }
      9 {
        lappend records [list iterm [$decoder getITerm]]
      }
      10 {
        lappend records [list bterm [$decoder getBTerm]]
      }
      11 {
        utl::error FLW 1032 "[[$wire getNet] getName]: rule outside a path start"
      }
    }
  }
  return $records
}

# Indices of the point records where the router's reader would join a turn and the
# extended point after it. The state follows the reader, which keeps the start of the
# current run and its end so far.
proc ::eco_mend_turns {records} {
  set turns {}
  set start ""
  set finish ""
  for {set i 0} {$i < [llength $records]} {incr i} {
    set record [lindex $records $i]
    switch [lindex $record 0] {
      path - short - virtual {
        set start ""
        set finish ""
      }
      junction {
        set start [lindex $record 6]
        set finish ""
      }
      via - tech_via {
        if {$finish ne ""} { set start $finish }
        set finish ""
      }
      point {
        lassign $record kind x y ext
        set here [list $x $y]
        if {$start eq ""} {
          set start $here
        } elseif {$finish eq ""} {
          set finish $here
        } elseif {$ext eq ""} {
          lassign $start start_x start_y
          lassign $finish finish_x
          if {($start_x == $finish_x) != ($finish_x == $x)} { set start $finish }
          set finish $here
        } else {
          lassign $start start_x start_y
          if {$start_x != $x && $start_y != $y} {
            lappend turns $i
            set start $finish
          }
          set finish $here
        }
      }
    }
  }
  return $turns
}

# Shapes of a wire as odb builds them, sorted, with the terminals on it
proc ::eco_mend_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    foreach term [list [odb::dbWirePath_iterm_get $path] [odb::dbWirePath_bterm_get $path]] {
      if {$term ne "NULL"} { lappend shapes "T [$term getName] [odb::dbWirePath_point_get $path]" }
    }
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes "V [$via getName] [$shape getViaXY]"
      } else {
        lappend shapes "W [[$shape getTechLayer] getName] [[$shape getBox] ll] [[$shape getBox] ur]"
      }
      foreach term [list [odb::dbWirePathShape_iterm_get $path_shape] [odb::dbWirePathShape_bterm_get $path_shape]] {
        if {$term ne "NULL"} { lappend shapes "T [$term getName] [odb::dbWirePathShape_point_get $path_shape]" }
      }
    }
  }
  return [lsort $shapes]
}

# New path from a junction, with the extension of the junction point where it has one
proc ::eco_mend_branch {encoder junction ext type rule} {
  if {$ext eq ""} {
    if {$rule eq ""} {
      $encoder newPath $junction $type
    } else {
      $encoder newPath $junction $type $rule
    }
  } elseif {$rule eq ""} {
    $encoder newPathExt $junction $ext $type
  } else {
    $encoder newPathExt $junction $ext $type $rule
  }
}

# Wire written again from its records, with a branch before each turn point given
proc ::eco_mend_encode {wire records turns} {
  set referenced {}
  foreach record $records {
    if {[lindex $record 0] eq "junction"} { dict set referenced [lindex $record 1] 1 }
    if {[lindex $record 0] in {short virtual}} { dict set referenced [lindex $record 4] 1 }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set last_id ""
  set last_ext ""
  set type ""
  set rule ""
  for {set i 0} {$i < [llength $records]} {incr i} {
    set record [lindex $records $i]
    switch [lindex $record 0] {
      path {
        lassign $record kind layer type rule
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction {
        lassign $record kind target type rule ext id
        # The encoder returns no id for the junction point itself. Where a later path starts
        # from it, the encoding so far is written to the wire to learn the next opcode index.
        if {[dict exists $referenced $id]} {
          $encoder end
          $encoder append $wire
          set next [$wire length]
          dict set ids $id [expr {$next + ($rule eq "" ? 1 : 2)}]
        }
        ::eco_mend_branch $encoder [dict get $ids $target] $ext $type $rule
        set last_ext $ext
      }
      short - virtual {
        lassign $record kind layer type rule target
        set command [expr {$kind eq "short" ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule eq ""} {
          $encoder $command [dict get $ids $target] $layer $type
        } else {
          $encoder $command [dict get $ids $target] $layer $type $rule
        }
      }
      point {
        lassign $record kind x y ext id
        if {$i in $turns} {
          ::eco_mend_branch $encoder $last_id $last_ext $type $rule
        }
        if {$ext eq ""} {
          set last_id [$encoder addPoint $x $y]
        } else {
          set last_id [$encoder addPoint $x $y $ext]
        }
        set last_ext $ext
        dict set ids $id $last_id
      }
      via {
        dict set ids [lindex $record 2] [$encoder addVia [lindex $record 1]]
      }
      tech_via {
        dict set ids [lindex $record 2] [$encoder addTechVia [lindex $record 1]]
      }
      rect {
        $encoder addRect {*}[lrange $record 1 4]
      }
      iterm {
        $encoder addITerm [lindex $record 1]
      }
      bterm {
        $encoder addBTerm [lindex $record 1]
      }
    }
  }
  $encoder end
}

proc ::eco_mend_extensions {nets} {
  set mended {}
  set branches 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set records [::eco_mend_decode $wire]
    set turns [::eco_mend_turns $records]
    if {![llength $turns]} continue
    set before [::eco_mend_shapes $wire]
    ::eco_mend_encode $wire $records $turns
    if {[::eco_mend_shapes $wire] ne $before} {
      utl::error FLW 1033 "[$net getName]: wire shapes changed while its turns were mended"
    }
    if {[llength [::eco_mend_turns [::eco_mend_decode $wire]]]} {
      utl::error FLW 1034 "[$net getName]: turns into extended points left after mending"
    }
    lappend mended $net
    incr branches [llength $turns]
  }
  utl::info FLW 1030 "[llength $mended] of [llength $nets] nets mended with $branches branches at turns into extended points"
  return $mended
}
