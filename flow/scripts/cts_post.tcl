# Early SRAM clock, constraints on the built tree, setup and hold repair (POST_CTS_TCL)
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
source $::env(ISLAY_FLOW_DIR)/scripts/corner_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock latency of a pin at one corner, in ns, midway between early and late
proc ::islay_latency {pin corner {clock clk}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} { return "" }
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

# Buffered nets of a clock's tree ahead of every clock gate, with their drivers
proc ::islay_tree_of {clock} {
  set tree {}
  set queue [list [[ord::get_db_block] findNet $clock]]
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
  utl::info FLW 942 "[llength $tree] buffered nets in the $clock tree ahead of the clock gates"
  return $tree
}
set tree [::islay_tree_of clk]

# Clock source of each register: the first cell above its clock pin that is not a tree
# buffer, a clock gate or the clk port. Every re-hang below must keep it.
proc ::islay_clock_sources {} {
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm Q] eq "NULL"} continue
    set net [$clock_pin getNet]
    set source ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set source [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver ""
      foreach it [$net getITerms] {
        if {[$it getIoType] eq "OUTPUT"} { set driver [$it getInst] }
      }
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        if {$driver ne ""} { set source [$driver getName] }
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict set sources [$inst getName] $source
  }
  return $sources
}
set clock_sources [::islay_clock_sources]

# Leaf nets drive no buffer
proc ::islay_is_leaf {net} {
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT" && [regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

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
  estimate_parasitics -placement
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
    set copy [odb::dbInst_create $block [$inst getMaster] "clk_fanout_copy_$copies"]
    set copy_net [odb::dbNet_create $block "clk_fanout_net_$copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    set x 0
    set y 0
    foreach member $members {
      lassign [lindex $member 2] member_x member_y
      incr x $member_x
      incr y $member_y
      set load [lindex $member 1]
      $load disconnect
      $load connect $copy_net
    }
    $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $copy setPlacementStatus PLACED
  }
  set input_loads 0
  foreach load [$input_net getITerms] {
    if {[$load getIoType] eq "INPUT"} { incr input_loads }
  }
  utl::info FLW 976 "[$inst getName]: $count loads split into $parts parts, $input_loads loads now on [$input_net getName]"
}
utl::info FLW 977 "$copies clock buffers copied for the fanout limit"
estimate_parasitics -placement


# Long clock wires
# The tree builder places some branch buffers on the far side of a macro row from their
# loads, and joins a clock gate to the middle of its tree with a plain wire. In a trial tree
# of this floorplan a level-5 buffer in C1 drove five leaf buffers in C2 over 1,400 um of
# wire, with 1.03 ns of slew at slow (limit 1 ns), and a gate (sg13g2_slgcp_1 or lgcp_1)
# reached 0.51 ns at 390 um. A clock net whose farthest load lies more than 600 um from a
# buf_16, or 250 um from any weaker driver, gets a buf_16 halfway to that load, which takes
# over the loads within 200 um of it. The new nets are looked at again in the next pass.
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
    set reach [ord::microns_to_dbu [expr {[[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16" ? 600.0 : 250.0}]]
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
    set x 0
    set y 0
    foreach entry $loads {
      lassign $entry pin pin_x pin_y
      if {abs($pin_x - $far_x) + abs($pin_y - $far_y) > $cluster} continue
      lappend far $pin
      incr x $pin_x
      incr y $pin_y
    }
    incr relays
    set relay [odb::dbInst_create $block $buffer_master "clk_relay_$relays"]
    set relay_net [odb::dbNet_create $block "clk_relay_net_$relays"]
    $relay_net setSigType CLOCK
    [$relay findITerm A] connect $net
    [$relay findITerm X] connect $relay_net
    foreach pin $far {
      $pin disconnect
      $pin connect $relay_net
    }
    $relay setLocation [expr {($driver_x + $x / [llength $far]) / 2}] [expr {($driver_y + $y / [llength $far]) / 2}]
    $relay setPlacementStatus PLACED
    utl::info FLW 978 [format "%s: %d loads %.0f um away behind clk_relay_%d" [$net getName] [llength $far] \
      [ord::dbu_to_microns $farthest] $relays]
  }
  if {$relays == $before} break
}
utl::info FLW 979 "$relays clock buffers halfway along long clock wires"

# New clock buffers go to legal sites before any latency is measured, since a midpoint can
# lie over a macro row
detailed_placement
estimate_parasitics -placement
set tree [::islay_tree_of clk]
::islay_off_branches $tree

# Register latency of the tree
lassign [::clock_arrival::measure clk] name pins register_mean
set register_slow [expr {[dict get $register_mean slow] * 1e9}]
set register_fast [expr {[dict get $register_mean fast] * 1e9}]
set target [expr {$register_slow - $::env(ISLAY_SRAM_EARLY_NS)}]
utl::info FLW 943 [format "register latency %.3f ns slow, %.3f ns fast; SRAM clock target %.3f ns slow" \
  $register_slow $register_fast $target]

# Hang a clock pin on the tree net whose latency, plus a wire estimate, is nearest the target.
# A net is taken only below the fanout limit of 8, and distance is weighed as well, so that
# the added wire stays short. Nets in skip are left out.
proc ::islay_hang {clock_pin target skip} {
  set wire_ns_per_um 1e-4
  set distance_weight 2e-4
  $clock_pin disconnect
  lassign [lrange [$clock_pin getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach entry $::islay_tree {
    lassign $entry net driver x y
    if {$net in $skip || [$net getITermCount] - 1 >= 8} continue
    set latency [dict get $::islay_tree_latency [$net getName]]
    if {$latency eq ""} continue
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set predicted [expr {$latency + $distance * $wire_ns_per_um}]
    set cost [expr {abs($predicted - $target) + $distance * $distance_weight}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} { utl::error FLW 944 "no clk tree net below the fanout limit for [[$clock_pin getInst] getName]" }
  $clock_pin connect $best
}

# Latency at each tree net's driver, at the slow corner
proc ::islay_measure_tree {{clock clk}} {
  set ::islay_tree_latency {}
  foreach entry $::islay_tree {
    lassign $entry net driver x y
    dict set ::islay_tree_latency [$net getName] [::islay_latency $driver slow $clock]
  }
}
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
  estimate_parasitics -placement
}
::islay_measure_tree

# Registers on port paths of one clock, with their clock pins
# These are the registers that sign-off holds to its port skew limit in functional mode:
# every register that captures from an input or launches to an output, the heads of the
# scan chains included. Clocks, the held test inputs, the asynchronous inputs (bounded by
# set_max_delay, not by the tree) and scan_out (false in functional mode) are left out.
# In route_run3 this gave 169 registers on clk and 87 on pclk, as sign-off counts them.
proc ::islay_port_registers {clock} {
  set skip {clk pclk scan_en test_mode bist_en rst_n presetn}
  set inputs [lmap port [all_inputs] { if {[get_name $port] in $skip} continue; set port }]
  set outputs [lmap port [all_outputs] { if {[string match scan_out* [get_name $port]]} continue; set port }]
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set cell [get_full_name $inst]
    set clock_pin [get_pins -quiet $cell/CLK]
    if {![llength $clock_pin] || ![llength [get_pins -quiet $cell/Q]]} continue
    if {[::islay_latency $clock_pin slow $clock] eq ""} continue
    dict set registers $cell $clock_pin
  }
  return $registers
}

# Port registers near the mean
# Leaves at the far south-west came out 0.78 ns late at the slow corner in route_run1, where
# sign-off allows 0.5 ns between a port register and the mean clock arrival. A register on
# a leaf of the tree has its leaf buffer hung on the tree net that brings it nearest the
# mean. A register behind a clock gate has the gate's clock pin hung instead, since a
# buffer below the gate must stay below it. Each of up to four passes corrects by the offset
# still seen, and the passes stop when no group is 0.15 ns or more from the mean.
# Each clock is balanced on its own tree.

proc ::islay_driver {net} {
  foreach it [$net getITerms] {
    if {[$it getIoType] eq "OUTPUT"} { return [$it getInst] }
  }
  return ""
}

# Clock gate above a net of a gated tree
proc ::islay_gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [::islay_driver $net]
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} { return $driver }
    if {![regexp {^sg13g2_buf_} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

foreach clock {clk pclk} {
  set ::islay_tree [::islay_tree_of $clock]
  set tree_nets {}
  foreach entry $::islay_tree { dict set tree_nets [[lindex $entry 0] getName] 1 }
  ::islay_measure_tree $clock
  set port_registers [::islay_port_registers $clock]
  utl::info FLW 975 "[dict size $port_registers] port registers on $clock"
  for {set pass 1} {$pass <= 4} {incr pass} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {[dict get $means slow] * 1e9}]
    set offsets {}
    dict for {cell pin} $port_registers {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[dict exists $tree_nets [$net getName]]} {
        set driver [::islay_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] || ![::islay_is_leaf $net]} continue
        set key [list [$driver getName] A [$net getName]]
      } else {
        set gate [::islay_gate_above $net]
        if {$gate eq ""} continue
        set key [list [$gate getName] CLK ""]
      }
      dict lappend offsets $key [expr {[::islay_latency $pin slow $clock] - $mean}]
    }
    set hung 0
    dict for {key values} $offsets {
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {abs($offset) < 0.15} continue
      lassign $key inst_name pin_name own_net
      set input [[$block findInst $inst_name] findITerm $pin_name]
      set skip {}
      if {$own_net ne ""} { lappend skip [$block findNet $own_net] }
      set input_latency [::islay_latency [get_pins $inst_name/$pin_name] slow $clock]
      ::islay_hang $input [expr {$input_latency - $offset}] $skip
      incr hung
    }
    utl::info FLW 973 "$clock pass $pass: $hung leaf buffers and clock gates hung nearer the mean for the port registers"
    if {$hung == 0} break
    estimate_parasitics -placement
    ::islay_measure_tree $clock
  }
}
set ::islay_tree $tree

# No register may have changed its clock gate
set changed {}
dict for {name source} [::islay_clock_sources] {
  if {[dict get $clock_sources $name] ne $source} { lappend changed "$name ($source)" }
}
if {[llength $changed]} {
  utl::error FLW 974 "[llength $changed] registers changed their clock source: [join [lrange $changed 0 4] {, }]"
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
