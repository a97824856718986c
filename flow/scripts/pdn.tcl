# Power grid of islay_wfc (PDN_TCL)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [ord::dbu_to_microns [$die dx]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# TopMetal1 straps
# Fifteen pairs at a fifth of the die width over three, so that a VDD strap is centred
# under each tap at (2k+1)/10 of the die width, and its VSS partner 30 um east of it.
set tm1_width $::env(ISLAY_TM1_WIDTH)
set tm1_pitch [expr {$die_w / 15.0}]
set tm1_first [expr {$die_w / 30.0}]
set tm1_offset [expr {$tm1_first - $core_x0}]
set tm1_spacing [expr {30.0 - $tm1_width}]

# Rows that no strap pair crosses could not feed their followpins, so they go
set straps {}
for {set k 0} {$k < 15} {incr k} {
  set centre [expr {$tm1_first + $k * $tm1_pitch}]
  lappend straps [list [expr {$centre - $tm1_width / 2.0}] [expr {$centre + 30.0 + $tm1_width / 2.0}]]
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set crossed 0
  foreach strap $straps {
    lassign $strap left right
    if {$x0 <= $left && $x1 >= $right} {
      set crossed 1
      break
    }
  }
  if {!$crossed} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 952 "$removed rows removed that no strap pair crosses"

# Metal5 band over the north row
# Dense pairs across the full width over the gain macros spread each tap's current
# sideways to every TopMetal1 strap.
set band_width 5.0
set band_pitch 20.0
set band_count [expr {int($::env(ISLAY_BAND_HEIGHT) / $band_pitch)}]
set band_offset [expr {$core_y1 - $core_y0 - $band_count * $band_pitch + 2.0}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $band_width -starts_with POWER -spacing [expr {$band_pitch / 2.0 - $band_width}] \
  -pitch $band_pitch -offset $band_offset -number_of_straps $band_count
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER -extend_to_boundary

# Fourteen more pairs midway between the tap pairs halve the followpin run to a stack, from
# 114 um to 57 um. On the last routed layout, sign-off's current-density check read 69.0% of
# the DC limit at 1.25 times the workload's power (limit 70%) on a VSS followpin at
# (2650, 631) um, where the read registers under R3 drain into one strap's stack.
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset [expr {$tm1_offset + $tm1_pitch / 2.0}] -starts_with POWER \
  -number_of_straps 14

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs by master, split into the north row and the rest
set gain_macros {}
set other_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
  # pdngen reads each name as a pattern, and tie cells are named after their loads
  set pattern "^[string map {. {\.}} [$inst getName]]\$"
  if {[string match u_gn* [$inst getName]]} {
    lappend gain_macros $pattern
  } else {
    lappend other_macros $pattern
  }
}

# Gain macros: their Metal4 supply pins join the band above them
define_pdn_grid -name gain -macro -instances $gain_macros -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid gain -layers {Metal4 Metal5}

# Other macros: Metal5 pairs cross their Metal4 supply pins at a pitch that leaves most
# Metal5 tracks over the macro to signals
define_pdn_grid -name sram -macro -instances $other_macros -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(ISLAY_SRAM_M5_WIDTH) -spacing 2.0 \
  -pitch $::env(ISLAY_SRAM_M5_PITCH) -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
