# Signal pins of islay_wfc in the written pin order: the streams on the south edge, clocks,
# APB and test pins on the west edge
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]

# Cells of one table line, cut at the column starts of its border
proc table_cells {starts text} {
  set cells {}
  foreach start $starts stop [lrange $starts 1 end] {
    set stop [expr {$stop eq "" ? "end" : $stop - 1}]
    lappend cells [string trim [string range $text $start $stop]]
  }
  return $cells
}

# Rows of the simple table in one section of the pin order document. A row whose first cell
# is empty continues the row above, as in reStructuredText.
proc order_table {path title header} {
  set handle [open $path r]
  set lines [split [read $handle] "\n"]
  close $handle

  set section 0
  set borders {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines [expr {$index + 1}]]
    if {[string trim $line] ne "" && [regexp {^-{3,}\s*$} $next]} {
      set section [expr {[string trim $line] eq $title}]
      continue
    }
    if {$section && [regexp {^=+( +=+)+ *$} $line]} {
      lappend borders $index
      if {[llength $borders] == 3} break
    }
  }
  if {[llength $borders] < 3} {
    utl::error FLW 909 "no table under '$title' in $path"
  }

  lassign $borders top middle bottom
  set starts {}
  foreach span [regexp -all -inline -indices {=+} [lindex $lines $top]] {
    lappend starts [lindex $span 0]
  }
  set found [table_cells $starts [lindex $lines [expr {$top + 1}]]]
  if {$middle != $top + 2 || $found ne $header} {
    utl::error FLW 910 "table under '$title' has columns {$found}, not {$header}"
  }

  set rows {}
  foreach text [lrange $lines [expr {$middle + 1}] [expr {$bottom - 1}]] {
    if {[string trim $text] eq ""} continue
    set cells [table_cells $starts $text]
    if {[lindex $cells 0] ne "" || [llength $rows] == 0} {
      lappend rows $cells
      continue
    }
    set joined {}
    foreach above [lindex $rows end] below $cells {
      lappend joined [string trim "$above $below"]
    }
    lset rows end $joined
  }
  if {[llength $rows] == 0} {
    utl::error FLW 909 "table under '$title' in $path has no rows"
  }
  return $rows
}

set placed [dict create]
proc claim {placed_var port} {
  upvar $placed_var placed
  if {[dict exists $placed $port]} {
    utl::error FLW 912 "port $port is listed twice"
  }
  if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
    utl::error FLW 913 "port $port of the pin order is not a port of the design"
  }
  dict set placed $port 1
}

# Layer and pitch of each edge
set order_file $::env(ISLAY_PIN_ORDER)
set edge_layer [dict create]
set edge_pitch [dict create]
foreach row [order_table $order_file "Layers" {Edge Layer {Pitch (um)}}] {
  lassign $row edge layer pitch
  if {[dict exists $edge_layer $edge]} {
    utl::error FLW 910 "layer table lists the [string tolower $edge] edge twice"
  }
  if {$pitch ne "" && !([string is double -strict $pitch] && $pitch > 0)} {
    utl::error FLW 910 "layer table gives the [string tolower $edge] edge a pitch of '$pitch'"
  }
  if {[$tech findLayer $layer] eq "NULL"} {
    utl::error FLW 923 "layer $layer of the [string tolower $edge] edge is not a layer of the technology"
  }
  dict set edge_layer $edge $layer
  dict set edge_pitch $edge $pitch
}
foreach edge {South West} {
  if {![dict exists $edge_layer $edge]} {
    utl::error FLW 909 "layer table has no row for the [string tolower $edge] edge"
  }
}
if {[dict get $edge_pitch West] eq ""} {
  utl::error FLW 909 "layer table gives no pitch for the west edge"
}

# South edge
set stream_layer [dict get $edge_layer South]
set expected 1
foreach row [order_table $order_file "South edge" {Order Port Direction {x (um)}}] {
  lassign $row index port direction x
  if {![string is integer -strict $index] || ![regexp {^[\w\[\]]+$} $port]
      || $direction ni {input output} || ![string is double -strict $x]} {
    utl::error FLW 910 "south pin table row '[join $row { }]' is not order, port, direction and x"
  }
  if {$index != $expected} {
    utl::error FLW 914 "south pin table is out of order at row $index"
  }
  incr expected
  claim placed $port
  set bterm [$block findBTerm $port]
  set actual [string tolower [$bterm getIoType]]
  if {$actual ne $direction} {
    utl::error FLW 915 "port $port is $actual, the pin order says $direction"
  }
  place_pin -pin_name $port -layer $stream_layer -location [list $x $die_y0] \
    -pin_size {0.30 2.00} -force_to_die_boundary
}

# Every stream port is on the south edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(in|out)_} $name] && ![dict exists $placed $name]} {
    utl::error FLW 916 "stream port $name is missing from the pin order"
  }
}

# West edge channels between the macro rows: pins-north rows (MX) below C1 and C2, pins-south
# rows (R0) above
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set c2_low $core_y0
set c2_high $core_y1
set c1_low $core_y0
set c1_high $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  switch -glob [$inst getName] {
    u_ibuf.* { set c2_low [expr {max($c2_low, $y1)}] }
    u_fa* { set c2_high [expr {min($c2_high, $y0)}] }
    u_st* { set c1_low [expr {max($c1_low, $y1)}] }
    u_gn* { set c1_high [expr {min($c1_high, $y0)}] }
  }
}
if {$c2_high <= $c2_low || $c1_high <= $c1_low} {
  utl::error FLW 917 "macro rows are not placed, so the west pin groups have no place"
}
set channel_middle [dict create C1 [expr {($c1_low + $c1_high) / 2.0}] \
  C2 [expr {($c2_low + $c2_high) / 2.0}]]

# West groups, south to north at the edge's pitch around the middle of their channel
proc west_group {placed_var ports y_center pitch layer x} {
  upvar $placed_var placed
  set span [expr {([llength $ports] - 1) * $pitch}]
  set y [expr {$y_center - $span / 2.0}]
  foreach port $ports {
    claim placed $port
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size {2.00 0.30} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set west_layer [dict get $edge_layer West]
set west_pitch [dict get $edge_pitch West]
set channels_used {}
foreach row [order_table $order_file "West edge" {Group Channel {Ports, south to north}}] {
  lassign $row group channel list
  if {![dict exists $channel_middle $channel]} {
    utl::error FLW 920 "west group $group is beside channel '$channel', which is neither C1 nor C2"
  }
  if {$channel in $channels_used} {
    utl::error FLW 920 "channel $channel has more than one west group"
  }
  lappend channels_used $channel
  set ports {}
  foreach item [split $list ","] {
    set item [string trim $item]
    if {[regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $item -> bus first last]} {
      scan "$first $last" "%d %d" first last
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$bus\[$bit\]"
      }
    } elseif {[regexp {^\w+(\[\d+\])?$} $item]} {
      lappend ports $item
    } else {
      utl::error FLW 910 "west group $group lists '$item', which is not a port or a range"
    }
  }
  west_group placed $ports [dict get $channel_middle $channel] $west_pitch $west_layer $die_x0
}

# Every signal port has its place
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 918 "port [$bterm getName] has no place on an edge"
  }
}
utl::info FLW 919 "[dict size $placed] signal pins placed"
