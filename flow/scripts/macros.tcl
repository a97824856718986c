# Macro rows of islay_wfc, placed from the data flow (MACRO_PLACEMENT_TCL)

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_x0 [ord::dbu_to_microns [$core xMin]]
set ::core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x0 $::core_x0
set core_y0 $::core_y0
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Every SRAM is found by its master and its wrapper's instance name
set ::sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set master [[ord::get_db] findMaster $::sram_master]
if {$master eq "NULL"} {
  utl::error FLW 901 "macro master $::sram_master is not loaded"
}
set macro_w [ord::dbu_to_microns [$master getWidth]]
set macro_h [ord::dbu_to_microns [$master getHeight]]
set ::macro_h $macro_h
set ::core_y1 $core_y1

proc sram {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master && [$inst getName] eq "u_${name}.u_macro"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "expected one $::sram_master named u_${name}.u_macro, found [llength $found]"
  }
  return [lindex $found 0]
}

# Snap to the placement grid (site width and row height) from the core origin
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set ::site_w [ord::dbu_to_microns [$site getWidth]]
set ::row_h [ord::dbu_to_microns [$site getHeight]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc put {name x y orient} {
  set inst [sram $name]
  set x [expr {$::core_x0 + [snap [expr {$x - $::core_x0}] $::site_w]}]
  # A macro flush with the core's top edge stays there, off the row grid, to leave no sliver
  if {abs($y + $::macro_h - $::core_y1) > 0.001} {
    set y [expr {$::core_y0 + [snap [expr {$y - $::core_y0}] $::row_h]}]
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "u_${name}.u_macro at ($x, $y) $orient"
}

set west $::env(ISLAY_WEST_MARGIN)
set gap $::env(ISLAY_MACRO_GAP)
set channel $::env(ISLAY_CHANNEL)
set c2 $::env(ISLAY_C2_HEIGHT)
set row_gap $::env(ISLAY_ROW_GAP)

# The macros' pins are all on the bottom edge of the LEF view, so R0 faces them south
# and MX faces them north.

# South band: IBUF at the west centre, pins north into C2
set ibuf_x [expr {$core_x0 + ($core_x1 - $core_x0) / 4.0 - $macro_w / 2.0}]
put ibuf $ibuf_x $core_y0 MX

# R3: frame buffers A and B with the vertical channel between them, pins south into C2
set r3_y [expr {$core_y0 + $macro_h + $c2}]
set x [expr {$core_x0 + $west}]
put fa0 $x $r3_y R0
put fa1 [expr {$x + $macro_w + $gap}] $r3_y R0
set fb_x [expr {$x + 2 * $macro_w + $gap + $channel}]
put fb0 $fb_x $r3_y R0
put fb1 [expr {$fb_x + $macro_w + $gap}] $r3_y R0

# R2: layer states at the west, pins north into C1, above the pinless top of FA0 and FA1
set r2_y [expr {$r3_y + $macro_h + $row_gap}]
put st0 $x $r2_y MX
put st1 [expr {$x + $macro_w + $gap}] $r2_y MX

# R1: gains along the north edge, pins south into C1, spread over the span of R3
set r1_y [expr {$core_y1 - $macro_h}]
set r3_span [expr {4 * $macro_w + 2 * $gap + $channel}]
set r1_gap [expr {($r3_span - 4 * $macro_w) / 3.0}]
for {set k 0} {$k < 4} {incr k} {
  put gn$k [expr {$x + $k * ($macro_w + $r1_gap)}] $r1_y R0
}

# C1 must hold the predictor between R2 and R1
set c1 [expr {$r1_y - ($r2_y + $macro_h)}]
if {$c1 < 200.0} {
  utl::error FLW 904 "C1 is only $c1 um high between R2 and R1"
}
if {[expr {$fb_x + 2 * $macro_w + $gap}] > $core_x1} {
  utl::error FLW 905 "R3 does not fit in the core width"
}
utl::info FLW 906 "C1 is $c1 um high, C2 $c2 um"

# Keep-outs
# Standard cells in a sliver between two macros, or between a macro and the core edge,
# would be cut off from their logic, so every gap narrower than ISLAY_SLIVER is blocked.
set sliver $::env(ISLAY_SLIVER)
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set limit [ord::microns_to_dbu $sliver]
set edges [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set count 0
proc block_region {block x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  utl::info FLW 907 "placement blockage [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]"
}
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    # b east of a
    set gap [expr {$bx0 - $ax1}]
    if {$gap > 0 && $gap < $limit && min($ay1, $by1) > max($ay0, $by0)} {
      block_region $block $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
      incr count
    }
    # b north of a
    set gap [expr {$by0 - $ay1}]
    if {$gap > 0 && $gap < $limit && min($ax1, $bx1) > max($ax0, $bx0)} {
      block_region $block [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
      incr count
    }
  }
  lassign $edges cx0 cy0 cx1 cy1
  if {$ax0 - $cx0 > 0 && $ax0 - $cx0 < $limit} {
    block_region $block $cx0 $ay0 $ax0 $ay1
    incr count
  }
  if {$cx1 - $ax1 > 0 && $cx1 - $ax1 < $limit} {
    block_region $block $ax1 $ay0 $cx1 $ay1
    incr count
  }
  if {$ay0 - $cy0 > 0 && $ay0 - $cy0 < $limit} {
    block_region $block $ax0 $cy0 $ax1 $ay0
    incr count
  }
  if {$cy1 - $ay1 > 0 && $cy1 - $ay1 < $limit} {
    block_region $block $ax0 $ay1 $ax1 $cy1
    incr count
  }
}
utl::info FLW 908 "$count placement blockages in slivers under $sliver um"
