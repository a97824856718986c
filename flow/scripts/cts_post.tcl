# Early SRAM clock, constraints on the built tree, setup and hold repair (POST_CTS_TCL)
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock latency of a pin at one corner, in ns, midway between early and late
proc ::islay_latency {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} { return "" }
  return [expr {[dict get $times clk $corner] * 1e9}]
}

# Buffered nets of the clk tree ahead of every clock gate, with their drivers
set tree {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set inst [$load getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      lappend tree [list [$output getNet] [get_pins [$inst getName]/[[$output getMTerm] getName]] {*}[lrange [$output getAvgXY] 1 2]]
      lappend queue [$output getNet]
    }
  }
}
utl::info FLW 942 "[llength $tree] buffered nets in the clk tree ahead of the clock gates"

# Register latency of the tree
lassign [::clock_arrival::measure clk] name pins register_mean
set register_slow [expr {[dict get $register_mean slow] * 1e9}]
set register_fast [expr {[dict get $register_mean fast] * 1e9}]
set target [expr {$register_slow - $::env(ISLAY_SRAM_EARLY_NS)}]
utl::info FLW 943 [format "register latency %.3f ns slow, %.3f ns fast; SRAM clock target %.3f ns slow" \
  $register_slow $register_fast $target]

# Hang each SRAM clock pin on the tree net whose latency, plus a wire estimate, is nearest the target.
# A net is taken only below the fanout limit of 8, and distance is weighed as well, so that
# the added wire stays short. A second pass corrects each choice by the error that it showed.
set wire_ns_per_um 1e-4
set distance_weight 2e-4
set tree_latency {}
foreach entry $tree {
  lassign $entry net driver x y
  dict set tree_latency [$net getName] [::islay_latency $driver slow]
}
set correction {}
foreach sram [dict keys $::islay_sram_clock] { dict set correction $sram 0.0 }
foreach pass {1 2} {
  foreach sram [dict keys $::islay_sram_clock] {
    set clock_pin [[$block findInst $sram] findITerm A_CLK]
    if {$pass == 2} {
      set error [expr {[::islay_latency [get_pins $sram/A_CLK] slow] - $target}]
      if {abs($error) < 0.1} continue
      dict set correction $sram [expr {[dict get $correction $sram] + $error}]
      $clock_pin disconnect
    }
    lassign [lrange [$clock_pin getAvgXY] 1 2] pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach entry $tree {
      lassign $entry net driver x y
      if {[$net getITermCount] - 1 >= 8} continue
      set latency [dict get $tree_latency [$net getName]]
      if {$latency eq ""} continue
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set predicted [expr {$latency + $distance * $wire_ns_per_um + [dict get $correction $sram]}]
      set cost [expr {abs($predicted - $target) + $distance * $distance_weight}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq ""} { utl::error FLW 944 "no clk tree net below the fanout limit for $sram" }
    $clock_pin connect $best
  }
  estimate_parasitics -placement
}

# Constraints again, now with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(ISLAY_SDC)
estimate_parasitics -placement

# Clock and hold figures at both corners
proc ::islay_clock_report {file stage} {
  set block [ord::get_db_block]
  set channel [open $file a]
  puts $channel "== $stage"
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner {slow fast} {
    puts $channel [format "register latency %s mean %.3f ns over %d clock pins" $corner \
      [expr {[dict get $means $corner] * 1e9}] [dict size $pins]]
  }
  foreach sram [lsort [dict keys $::islay_sram_clock]] {
    set pin [get_pins $sram/A_CLK]
    set line [format "%-16s on %-28s" $sram [[[[$block findInst $sram] findITerm A_CLK] getNet] getName]]
    foreach corner {slow fast} {
      set latency [::islay_latency $pin $corner]
      append line [format "  %s %.3f ns (%.3f early)" $corner $latency [expr {[dict get $means $corner] * 1e9 - $latency}]]
    }
    puts $channel $line
  }

  # Registers on the stream ports against the mean
  set inputs [get_ports {in_valid in_last in_data[*] out_ready}]
  set outputs [get_ports {in_ready out_valid out_last out_data[*]}]
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set cell [get_full_name $inst]
    set clock_pin [get_pins -quiet $cell/CLK]
    if {[llength $clock_pin] && [llength [get_pins -quiet $cell/Q]]} { dict set registers $cell $clock_pin }
  }
  foreach corner {slow fast} {
    set mean [expr {[dict get $means $corner] * 1e9}]
    set worst 0.0
    dict for {cell pin} $registers {
      set latency [::islay_latency $pin $corner]
      if {$latency ne "" && abs($latency - $mean) > abs($worst)} { set worst [expr {$latency - $mean}] }
    }
    puts $channel [format "port registers %s: %d, worst offset from the mean %.3f ns" $corner [dict size $registers] $worst]
  }

  # Hold and setup at the SRAM inputs and overall
  set sram_inputs [get_pins -quiet {u_*.u_macro/A_DIN* u_*.u_macro/A_BM* u_*.u_macro/A_ADDR* u_*.u_macro/A_MEN u_*.u_macro/A_WEN u_*.u_macro/A_REN}]
  set failing 0
  foreach pin $sram_inputs {
    if {[get_property $pin slack_min] < 0} { incr failing }
  }
  puts $channel "SRAM input pins [llength $sram_inputs], with negative hold slack at some corner: $failing"
  close $channel
  foreach corner {slow fast} {
    puts "== $stage, $corner corner"
    report_checks -path_delay min -to $sram_inputs -scenes $corner -format end
    report_checks -path_delay max -scenes $corner -format end
    report_checks -path_delay min -scenes $corner -format end
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
set clock_report $report_dir/4_clock.rpt
file delete $clock_report
::islay_clock_report $clock_report "after the tree"

# Setup and hold repair at both corners
set hold_before [llength [get_cells -quiet hold*]]
repair_timing_helper
set hold_after [llength [get_cells -quiet hold*]]
utl::info FLW 945 "hold buffers inserted: [expr {$hold_after - $hold_before}]"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
::islay_clock_report $clock_report "after repair, [expr {$hold_after - $hold_before}] hold buffers"
report_clock_skew
report_design_area
