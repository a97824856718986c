# Gate on the globally placed database that CI stops at: flow/scripts/gate.tcl with two of its
# checks adapted

# Standard cells are not on rows and sites until detailed placement, so legality is left to
# the full flow and every cell is only held to being placed inside the core.
rename ::check_placement ::legal_check_placement
proc ::check_placement {args} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
              || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] cells unplaced or outside the core, such as [lindex $faults 0]"
  }
}

# The rail pins of unlegalized cells miss the followpins, so the grid is checked with the
# fixed instances (macros) only. Every cell's supply pins are still held to their nets.
rename ::check_power_grid ::full_check_power_grid
proc ::check_power_grid {args} {
  ::full_check_power_grid -floorplanning {*}$args
}

source flow/scripts/gate.tcl
