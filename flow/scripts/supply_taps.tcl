# Supply taps of islay_wfc (POST_PDN_TCL): five VDD and five VSS pins on TopMetal1 at the
# north edge, on the straps that the grid centred under them
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y1 [$die yMax]
set die_w [$die dx]
set tap_height [ord::microns_to_dbu $::env(ISLAY_TAP_HEIGHT)]
set tolerance [ord::microns_to_dbu 0.5]

# The strap of a net on TopMetal1 that is centred at x and reaches the north edge
proc tap_strap {net x layer die_y1 tolerance} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($centre - $x) <= $tolerance && [$box yMax] == $die_y1} {
        return [list [$box xMin] [$box xMax]]
      }
    }
  }
  return {}
}

foreach {name offset} {VDD 0.0 VSS 30.0} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

  # pdngen pins every strap that reaches the die edge; only the taps stay
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  for {set k 0} {$k < 5} {incr k} {
    set x [expr {$die_x0 + round($die_w * (2 * $k + 1) / 10.0) + [ord::microns_to_dbu $offset]}]
    set strap [tap_strap $net $x $layer $die_y1 $tolerance]
    if {$strap eq ""} {
      utl::error FLW 921 "no $name TopMetal1 strap reaches the north edge at x = [ord::dbu_to_microns $x] um"
    }
    lassign $strap x0 x1
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 [expr {$die_y1 - $tap_height}] $x1 $die_y1
    $pin setPlacementStatus FIRM
    utl::info FLW 922 "$name tap $k at [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um"
  }
}

# Followpin stacks that crowd the SRAM grid's TopVia1 arrays
source $::env(ISLAY_FLOW_DIR)/scripts/pdn_clearance.tcl
