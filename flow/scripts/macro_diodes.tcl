# Antenna diodes at the SRAM pins
# The SRAM abstract gives check_antennas only the pin's own metal, so a net into or out of a
# macro can pass it and still break the ratio in the GDS, where the wire and gates inside the
# macro count too. Every macro input therefore gets a diode just outside the macro edge beside
# it, and every gate that a macro output drives gets one beside it. The tree step places them
# first, and the routing step and each ECO round add any that a repair has cut off.

proc ::islay_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc ::islay_pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Each diode carries the name of the pin that it serves, so that a pin which a repair has
# moved to a new net is seen to have none
proc ::islay_has_diode {pin} {
  set name [::islay_pin_name $pin]
  foreach other [[$pin getNet] getITerms] {
    set inst [$other getInst]
    if {![::islay_is_diode $inst]} continue
    set property [odb::dbStringProperty_find $inst islay_pin]
    if {$property ne "NULL" && [$property getValue] eq $name} { return 1 }
  }
  return 0
}

proc ::islay_add_diode {pin x y} {
  set block [ord::get_db_block]
  if {![info exists ::islay_diode_index]} { set ::islay_diode_index 0 }
  while {[$block findInst macro_diode_[incr ::islay_diode_index]] ne "NULL"} {}
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
    macro_diode_$::islay_diode_index]
  [$diode findITerm A] connect [$pin getNet]
  odb::dbStringProperty_create $diode islay_pin [::islay_pin_name $pin]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

# Pins without a diode beside them, each given one; returns pairs of diode and pin
proc ::islay_macro_diodes {} {
  set block [ord::get_db_block]
  set offset [ord::microns_to_dbu 1.0]
  set height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  set added {}
  set inputs 0
  set gates 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue

      # Macro input: just outside the nearest macro edge
      if {[$pin getIoType] eq "INPUT"} {
        if {[::islay_has_diode $pin]} continue
        lassign [lrange [$pin getAvgXY] 1 2] x y
        set edges [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
          [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
        switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
          0 { set y [expr {[$box yMin] - $offset - $height}] }
          1 { set y [expr {[$box yMax] + $offset}] }
          2 { set x [expr {[$box xMin] - $offset - $height}] }
          3 { set x [expr {[$box xMax] + $offset}] }
        }
        lappend added [list [::islay_add_diode $pin $x $y] $pin]
        incr inputs
        continue
      }

      # Macro output: beside each gate on the net
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || [::islay_is_diode $inst]} continue
        if {[::islay_has_diode $load]} continue
        lappend added [list [::islay_add_diode $load {*}[$inst getLocation]] $load]
        incr gates
      }
    }
  }
  utl::info FLW 990 "diodes added at [llength $added] pins: $inputs macro inputs, $gates gates driven by a macro"
  return $added
}

# Farthest legalized diode from its pin
proc ::islay_diode_distances {added} {
  set worst 0
  set worst_pin ""
  foreach pair $added {
    lassign $pair diode pin
    lassign [lrange [[$diode findITerm A] getAvgXY] 1 2] diode_x diode_y
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_pin [::islay_pin_name $pin]
    }
  }
  utl::info FLW 991 [format "farthest new diode %.1f um from its pin (%s)" [ord::dbu_to_microns $worst] $worst_pin]
}
