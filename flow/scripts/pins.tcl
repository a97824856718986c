# Signal pins of islay_wfc: the streams on the south edge in the written order, clocks,
# APB and test pins on the west edge
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]

# South edge from the pin order document
set order_file $::env(ISLAY_PIN_ORDER)
set handle [open $order_file r]
set text [read $handle]
close $handle
set south {}
set in_table 0
foreach line [split $text "\n"] {
  if {[regexp {^=+(\s+=+)+\s*$} $line]} {
    incr in_table
    continue
  }
  if {$in_table == 2 && [regexp {^\s*(\d+)\s+(\S+)\s+(input|output)\s+([0-9.]+)\s*$} $line -> index port direction x]} {
    lappend south [list $index $port $direction $x]
  }
}
if {[llength $south] == 0} {
  utl::error FLW 911 "no south-edge pin table in $order_file"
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

set stream_layer $::env(ISLAY_STREAM_LAYER)
set expected 1
foreach row $south {
  lassign $row index port direction x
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

# West edge rows between the macro rows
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

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Macro rows by orientation: pins-north rows (MX) below C1 and C2, pins-south rows (R0) above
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

set west_layer $::env(ISLAY_WEST_LAYER)
set west_pitch $::env(ISLAY_WEST_PITCH)

# APB in the upper part, beside C1
set apb [concat pclk presetn psel penable pwrite [bus paddr 16] [bus pwdata 32] \
  [bus prdata 32] pready pslverr]
west_group placed $apb [expr {($c1_low + $c1_high) / 2.0}] $west_pitch $west_layer $die_x0

# Core clock and reset, then scan and BIST in the lower part, beside C2
set test [concat clk rst_n test_mode scan_en [bus scan_in 8] [bus scan_out 8] bist_en bist_done bist_fail]
west_group placed $test [expr {($c2_low + $c2_high) / 2.0}] $west_pitch $west_layer $die_x0

# Every signal port has its place
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 918 "port [$bterm getName] has no place on an edge"
  }
}
utl::info FLW 919 "[dict size $placed] signal pins placed"
