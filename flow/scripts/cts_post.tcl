# Early SRAM clock, constraints on the built tree, setup and hold repair (POST_CTS_TCL)
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
source $::env(ISLAY_FLOW_DIR)/scripts/corner_rc.tcl
source $::env(ISLAY_FLOW_DIR)/scripts/procs.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Parasitics of the netlist as it stands: placement estimates until the first global route
# below, and from then on that route, brought up to date for the nets changed since
set ::islay_routed 0
proc ::islay_estimate {} {
  if {$::islay_routed} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# Tree as built, and each register's clock source before any change
set tree [::islay_tree_of clk]
set clock_sources [::islay_clock_sources]

# Flip-flop or latch clock pins on a net
proc ::islay_register_clock_pins {net} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    if {[$inst findITerm Q] eq "NULL" || [[$load getMTerm] getName] ne "CLK"} continue
    lappend found $load
  }
  return $found
}

# Registers off branch nets
# A register on a net that also drives tree buffers sees that net's long wire, and three
# such clock pins had 250 ps of slew at typical in route_run1 (limit 150 ps). Each moves to
# the nearest leaf net below the fanout limit of 8. The step runs again after the long-wire
# buffers below, which turn some leaf nets into branch nets.
proc ::islay_off_branches {tree} {
  set moved 0
  foreach entry $tree {
    lassign $entry net driver x y
    if {[::islay_is_leaf $net]} continue
    foreach clock_pin [::islay_register_clock_pins $net] {
      lassign [lrange [$clock_pin getAvgXY] 1 2] pin_x pin_y
      set best ""
      set best_distance 1e12
      foreach other $tree {
        lassign $other leaf leaf_driver leaf_x leaf_y
        if {![::islay_is_leaf $leaf] || [$leaf getITermCount] - 1 >= 8} continue
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf
        }
      }
      if {$best eq ""} { utl::error FLW 971 "no leaf net below the fanout limit for [[$clock_pin getInst] getName]" }
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  utl::info FLW 972 "$moved register clock pins moved from branch nets to leaf nets"
  ::islay_estimate
}
::islay_off_branches $tree

# Clock nets over the fanout limit
# The tree builder builds small gated trees without sink clustering, and in route_run6 two
# leaf buffers of u_mbist's gated tree drove 20 and 13 registers, with 794 ps of clock slew
# at typical (limit 150 ps). Such a net is split along its longer side into parts of at most
# 8 loads, and each part past the first gets a copy of the buffer on the same input.
set copies 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  set input_net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $input_net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT"} { lappend loads [lrange [$load getAvgXY] 1 2] $load }
  }
  set count [expr {[llength $loads] / 2}]
  if {$count <= 8} continue
  set xs {}
  set ys {}
  foreach {point load} $loads {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted {}
  foreach {point load} $loads { lappend sorted [list [lindex $point $axis] $load $point] }
  set sorted [lsort -integer -index 0 $sorted]
  set parts [expr {($count + 7) / 8}]
  set size [expr {($count + $parts - 1) / $parts}]
  for {set part 1} {$part < $parts} {incr part} {
    set members [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    incr copies
    set loads [lmap member $members { lindex $member 1 }]
    ::islay_insert_buffer [$inst getMaster] clk_fanout_copy_$copies clk_fanout_net_$copies $input_net $loads \
      {*}[::islay_centroid $loads] CLOCK
  }
  set input_loads 0
  foreach load [$input_net getITerms] {
    if {[$load getIoType] eq "INPUT"} { incr input_loads }
  }
  utl::info FLW 976 "[$inst getName]: $count loads split into $parts parts, $input_loads loads now on [$input_net getName]"
}
utl::info FLW 977 "$copies clock buffers copied for the fanout limit"
::islay_estimate

# Long clock wires
# The tree builder places some branch buffers on the far side of a macro row from their
# loads, and joins a clock gate to the middle of its tree with a plain wire. In a trial tree
# of this floorplan a level-5 buffer in C1 drove five leaf buffers in C2 over 1,400 um of
# wire, with 1.03 ns of slew at slow (limit 1 ns), and a gate (sg13g2_slgcp_1 or lgcp_1)
# reached 0.51 ns at 390 um. A clock net whose farthest load lies more than 600 um from a
# buf_16, 450 um from a buf_8 (the builder's buffer, half the drive) or 250 um from any
# weaker driver gets a buf_16 halfway to that load, which takes over the loads within 200 um
# of it. The new nets are looked at again in the next pass.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set cluster [ord::microns_to_dbu 200.0]
set relays 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set before $relays
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} { set driver $pin }
    }
    if {$driver eq ""} continue
    set reach [ord::microns_to_dbu 250.0]
    switch [[[$driver getInst] getMaster] getName] {
      sg13g2_buf_16 { set reach [ord::microns_to_dbu 600.0] }
      sg13g2_buf_8 { set reach [ord::microns_to_dbu 450.0] }
    }
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
    set loads {}
    set farthest 0
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} continue
      lassign [lrange [$pin getAvgXY] 1 2] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set far_x $x
        set far_y $y
      }
      lappend loads [list $pin $x $y]
    }
    if {$farthest <= $reach} continue
    set far {}
    foreach entry $loads {
      lassign $entry pin pin_x pin_y
      if {abs($pin_x - $far_x) + abs($pin_y - $far_y) > $cluster} continue
      lappend far $pin
    }
    incr relays
    lassign [::islay_centroid $far] x y
    ::islay_insert_buffer $buffer_master clk_relay_$relays clk_relay_net_$relays $net $far \
      [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}] CLOCK
    utl::info FLW 978 [format "%s: %d loads %.0f um away behind clk_relay_%d" [$net getName] [llength $far] \
      [ord::dbu_to_microns $farthest] $relays]
  }
  if {$relays == $before} break
}
utl::info FLW 979 "$relays clock buffers halfway along long clock wires"

# New clock buffers go to legal sites before any latency is measured, since a midpoint can
# lie over a macro row
detailed_placement

# Clock latency on the global route
# Placement estimates run a clock wire straight across the macro rows, which block Metal1
# to Metal4. In release_1_0 the extraction gave the relay nets between C1 and C2 up to 3.5
# times their estimated capacitance, and u_mbist's registers, which hang below them, came
# out 0.77 ns behind the mean at slow where the estimate had them 0.06 ns behind. From here
# on the tree is measured on a global route of the whole block, which takes those detours.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
set ::islay_routed 1
estimate_parasitics -global_routing
global_route -start_incremental
set tree [::islay_tree_of clk]
::islay_off_branches $tree

# Register latency of the tree
lassign [::clock_arrival::measure clk] name pins register_mean
set register_slow [expr {[dict get $register_mean slow] * 1e9}]
set register_fast [expr {[dict get $register_mean fast] * 1e9}]
set target [expr {$register_slow - $::env(ISLAY_SRAM_EARLY_NS)}]
utl::info FLW 943 [format "register latency %.3f ns slow, %.3f ns fast; SRAM clock target %.3f ns slow" \
  $register_slow $register_fast $target]

set ::islay_tree $tree
::islay_measure_tree

# Early SRAM clock
# A second pass corrects each choice by the error that it showed.
set correction {}
foreach sram [dict keys $::islay_sram_clock] { dict set correction $sram 0.0 }
foreach pass {1 2} {
  foreach sram [dict keys $::islay_sram_clock] {
    set clock_pin [[$block findInst $sram] findITerm A_CLK]
    if {$pass == 2} {
      set error [expr {[::islay_latency [get_pins $sram/A_CLK] slow] - $target}]
      if {abs($error) < 0.1} continue
      dict set correction $sram [expr {[dict get $correction $sram] + $error}]
    }
    ::islay_hang $clock_pin [expr {$target - [dict get $correction $sram]}] {}
  }
  ::islay_estimate
}
::islay_measure_tree

# Port registers near the mean
# Leaves at the far south-west came out 0.78 ns late at the slow corner in route_run1, where
# sign-off allows 0.5 ns between a port register and the mean clock arrival. Each clock is
# balanced on its own tree, in up to four passes, to 0.15 ns.
foreach clock {clk pclk} {
  ::islay_balance_ports $clock 4 0.15
}
set ::islay_tree $tree

# No register may have changed its clock gate
::islay_check_clock_sources $clock_sources

# Constraints again, now with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(ISLAY_SDC)
::islay_estimate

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

  # Port registers against the mean of their clock
  foreach clock {clk pclk} {
    set registers [::islay_port_registers $clock]
    lassign [::clock_arrival::measure $clock] name pins clock_means
    foreach corner {slow fast} {
      set mean [expr {[dict get $clock_means $corner] * 1e9}]
      set worst 0.0
      set worst_cell ""
      dict for {cell pin} $registers {
        set latency [::islay_latency $pin $corner $clock]
        if {$latency ne "" && abs($latency - $mean) > abs($worst)} {
          set worst [expr {$latency - $mean}]
          set worst_cell $cell
        }
      }
      puts $channel [format "port registers %s %s: %d, worst offset from the mean %.3f ns (%s)" \
        $clock $corner [dict size $registers] $worst $worst_cell]
    }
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
# The repair runs on placement estimates, since on the global route it stopped with EST-0104
# at this stage, fresh route or not. The clock nets keep their balance from above, and the
# routing stage repairs again on its own global route.
global_route -end_incremental -allow_congestion
estimate_parasitics -placement
set hold_before [llength [get_cells -quiet hold*]]
repair_timing_helper
set hold_after [llength [get_cells -quiet hold*]]
utl::info FLW 945 "hold buffers inserted: [expr {$hold_after - $hold_before}]"
source $::env(ISLAY_FLOW_DIR)/scripts/macro_diodes.tcl
set macro_diodes [::islay_macro_diodes]
detailed_placement
::islay_diode_distances $macro_diodes
check_placement -verbose
global_connect
global_route -allow_congestion
estimate_parasitics -global_routing
::islay_clock_report $clock_report "after repair, [expr {$hold_after - $hold_before}] hold buffers"
report_clock_skew
report_design_area
