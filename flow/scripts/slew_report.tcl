# Pin slews at every corner, for the repair hooks' reports

proc ::islay_pin_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    dict set slews [get_full_name $pin] [get_property $pin slew_max]
  }
  return $slews
}

proc ::islay_slew_report {stage slews} {
  set over 0
  set worst 0.0
  set worst_pin ""
  dict for {pin slew} $slews {
    if {$slew > 1.0} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  utl::info FLW 964 [format "%s: worst slew %.3f ns (%s), %d pins over 1 ns, %d diodes" $stage $worst $worst_pin $over \
    [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]]
}
