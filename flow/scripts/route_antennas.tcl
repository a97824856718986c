# Repair and antenna repair on the global routes (POST_GLOBAL_ROUTE_TCL)

source $::env(ISLAY_FLOW_DIR)/scripts/slew_report.tcl

# Slew, setup and hold repair
# The flow's own repair at this step is skipped (SKIP_INCREMENTAL_REPAIR), since its
# incremental routes cannot allow overflow: with the midway grid straps, the route after hold
# repair ended with GRT-0116 against capacities that fastroute.tcl reduces by 15 to 65% to
# speed up detailed routing. The same repairs run here, and the detailed router resolves
# what overflow is left; its violation count is what is judged.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Diodes at the SRAM pins that the repairs have cut off
source $::env(ISLAY_FLOW_DIR)/scripts/macro_diodes.tcl
global_route -start_incremental
set macro_diodes [::islay_macro_diodes]
detailed_placement
::islay_diode_distances $macro_diodes
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_macro_diodes.rpt
estimate_parasitics -global_routing

# Antennas

# A 30% ratio margin leaves room for the detailed router's own wiring.
set slews_before [::islay_pin_slews]
::islay_slew_report "before the antenna repair" $slews_before
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

# Slew that the diodes cost
# No repair can follow here: repair_design stops on the parasitics state that the antenna
# repair leaves (EST-0104), even after a fresh estimate. The slew repair before it therefore
# runs with a margin (SLEW_MARGIN in flow/backend.mk) that must cover what is reported here.
estimate_parasitics -global_routing
set slews [::islay_pin_slews]
::islay_slew_report "after the antenna repair" $slews
set increase 0.0
set diode_nets {}
foreach diode [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *] {
  dict set diode_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $diode]/A]]] 1
}
foreach net [dict keys $diode_nets] {
  set before 0.0
  set after 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    set name [get_full_name $pin]
    if {![dict exists $slews_before $name]} continue
    set before [expr {max($before, [dict get $slews_before $name])}]
    set after [expr {max($after, [dict get $slews $name])}]
  }
  if {$before > 0.0} { set increase [expr {max($increase, $after / $before - 1.0)}] }
  puts [format "diode net %-48s worst slew %.3f ns, %.3f ns before its diodes" $net $after $before]
}
utl::info FLW 965 [format "%d nets with diodes, largest slew increase %.1f%%" [dict size $diode_nets] [expr {$increase * 100.0}]]
