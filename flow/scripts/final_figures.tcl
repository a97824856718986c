# Timing, clock and area figures of a routed database at both corners, with its extracted parasitics
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow build/flow/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast build/flow/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(FIGURES_ODB)
read_sdc $::env(FIGURES_SDC)
source /opt/signoff/sdc.tcl
if {[info exists ::env(FIGURES_SPEF)]} {
  read_spef -corner slow $::env(FIGURES_SPEF)
  read_spef -corner fast $::env(FIGURES_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

# Slack at each corner
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    puts [format "FIGURE %s_%s_slack_ns %.3f" $corner $side [get_property $path slack]]
  }
}
report_tns -max
report_tns -min
puts "FIGURE hold_buffers [llength [get_cells -quiet hold*]]"

# Clock latency of the registers and the SRAMs
set ::clock_tree_built 1
lassign [::clock_arrival::measure clk] name pins means
foreach corner {slow fast} {
  set mean [expr {[dict get $means $corner] * 1e9}]
  puts [format "FIGURE register_latency_%s_ns %.3f" $corner $mean]
  set early {}
  foreach pin [get_pins *u_macro/A_CLK] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend early [expr {$mean - [dict get $times clk $corner] * 1e9}]
  }
  puts [format "FIGURE sram_early_%s_ns %.3f to %.3f" $corner [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  set sram_inputs [get_pins {*u_macro/A_DIN* *u_macro/A_BM* *u_macro/A_ADDR*}]
  set path [lindex [find_timing_paths -path_delay min -to $sram_inputs -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "FIGURE sram_input_hold_%s_ns %.3f" $corner [get_property $path slack]]
  set path [lindex [find_timing_paths -path_delay max -from [get_pins *u_macro/A_CLK] -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "FIGURE sram_read_setup_%s_ns %.3f" $corner [get_property $path slack]]
}
# Stream port registers against the mean
set registers {}
foreach pin [concat [get_fanout -from [get_ports {in_valid in_last in_data[*] out_ready}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {in_ready out_valid out_last out_data[*]}] -startpoints_only -flat]] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} { dict set registers [$inst getName] 1 }
}
foreach corner {slow fast} {
  set mean [expr {[dict get $means $corner] * 1e9}]
  set worst 0.0
  foreach cell [dict keys $registers] {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $cell/CLK] vertices] 0] rise 1]
    set offset [expr {[dict get $times clk $corner] * 1e9 - $mean}]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  puts [format "FIGURE port_register_offset_%s_ns %.3f over %d registers" $corner $worst [dict size $registers]]
}
report_clock_skew -setup
report_design_area
