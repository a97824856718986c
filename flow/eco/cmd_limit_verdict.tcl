# Verdict of the command limit ECO on the final extraction, as the release ECO judges a round
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(ISLAY_FLOW_DIR)/scripts/procs.tcl
source $::env(ISLAY_FLOW_DIR)/scripts/corner_scale.tcl
source $::env(ISLAY_FLOW_DIR)/scripts/slew_report.tcl
set block [ord::get_db_block]

foreach corner {slow fast} {
  set scaled $::env(RESULTS_DIR)/6_final_$corner.spef
  ::islay_scaled_spef $::env(RESULTS_DIR)/6_final.spef $corner $scaled
  read_spef -corner $corner $scaled
}
set ::clock_tree_built 1
read_sdc $::env(ISLAY_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_check_types -max_slew -max_capacitance -violators -format end

# Electrical limits; sta::max_fanout_violation_count crashes in this build, so loads are
# counted on the nets
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set fanouts 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set loads 0
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} { incr loads }
  }
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT"} { incr loads }
  }
  if {$loads > 8} { incr fanouts }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/cmd_limit_antennas.log]

# Port registers against the mean at both corners, as in the release ECO's verdict
set port_offset 0.0
set port_register ""
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {cell pin} [::islay_port_registers $clock] {
    foreach corner {slow fast} {
      set offset [expr {[::islay_latency $pin $corner $clock] - [dict get $means $corner] * 1e9}]
      if {abs($offset) > abs($port_offset)} {
        set port_offset $offset
        set port_register "$cell at $corner"
      }
    }
  }
}
puts [format "worst port register offset from the mean: %.3f ns (%s)" $port_offset $port_register]
::islay_slew_report "after the command limit ECO" [::islay_pin_slews]

set skew [expr {abs($port_offset) <= 0.4 ? "clean" : "over"}]
set electrical [expr {$slews + $caps + $fanouts == 0 ? "clean" : "over"}]
set antennas [expr {$antenna_nets == 0 ? "clean" : "over"}]
set verdict [expr {$electrical eq "clean" && $setup >= 0.0 && $hold >= 0.0 && $skew eq "clean" \
  && $antennas eq "clean" ? "CLEAN" : "MISSES"}]
puts [format "ECO %s: %d slew, %d capacitance, %d fanout misses (electrical %s), setup %.3f ns, hold %.3f ns, %d antenna nets (antennas %s), port skew %.3f ns (%s)" \
  $verdict $slews $caps $fanouts $electrical $setup $hold $antenna_nets $antennas $port_offset $skew]
