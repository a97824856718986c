# Timing ECO on the routed block (make flow-eco)
# The flow's last repair ran on global-route estimates. Here the routed block is extracted
# with the kit's nominal rules, the slow and fast corners get 1.12 and 0.88 times that
# capacitance as in sign-off, and the setup, hold, slew and capacitance misses that remain are
# repaired, legalized and routed again incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_in.odb
source $::env(ISLAY_FLOW_DIR)/scripts/corner_rc.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Routed parasitics at both corners
# The extraction itself runs in a session of its own (flow/scripts/eco_extract.tcl), since
# extract_parasitics drops the router's patches from the database that it reads.
source [file join [file dirname [info script]] corner_scale.tcl]
proc ::islay_read_corners {nominal} {
  foreach corner {slow fast} {
    set scaled [file rootname $nominal]_$corner.spef
    ::islay_scaled_spef $nominal $corner $scaled
    read_spef -corner $corner $scaled
  }
}

proc ::islay_timing_summary {stage} {
  puts "== $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

# Constraints, read after the extraction
# The flow's written constraints keep the reference pin that was nearest the mean clock
# arrival when the tree was built, and in route_run3 it sat 0.43 ns below the routed mean.
# The project's constraints are read here instead, so that the port budgets count from the
# routed mean as in sign-off.
::islay_read_corners $::env(RESULTS_DIR)/5_eco_in.spef
set ::clock_tree_built 1
read_sdc $::env(ISLAY_SDC)
set_propagated_clock [all_clocks]
::islay_timing_summary "routed, extracted"

# Cell and pin places before the repair
proc ::islay_net_signature {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins "[$inst getName]/[[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [::islay_net_signature $net]
}

# Repair
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock gates with far loads
# A clock gate (sg13g2_slgcp_1) is a weak driver, and no repair below touches clock nets.
# The clock-tree step gives a gate whose loads lie far apart a buffer per group of loads, and
# a buffer on any wire from a gate over 250 um (flow/scripts/cts_pre.tcl, cts_post.tcl). A
# gate load more than 400 um away, which leaves room for legalization, stops the stage.
set reach [ord::microns_to_dbu 400.0]
set far 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  lassign [lrange [[$inst findITerm GCLK] getAvgXY] 1 2] gate_x gate_y
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    lassign [lrange [$load getAvgXY] 1 2] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
      puts "far load of [$inst getName]/GCLK: [[$load getInst] getName]/[[$load getMTerm] getName]"
      incr far
    }
  }
}
if {$far} {
  utl::error FLW 962 "$far loads lie more than 400 um from their clock gate"
}

# Port registers against the extracted mean
# The tree step balances them on a global route, which in release_1_0 read up to 0.27 ns
# away from the extraction for a port register. A group still 0.2 ns or more from the mean
# at slow has its leaf buffer or clock gate hung again here, on the extracted latencies, in
# one pass a round. The round's verdict below measures the result on its own extraction.
source $::env(ISLAY_FLOW_DIR)/scripts/procs.tcl
set clock_sources [::islay_clock_sources]
set hung 0
foreach clock {clk pclk} {
  incr hung [::islay_balance_ports $clock 1 0.2]
}
::islay_check_clock_sources $clock_sources

# Nets that the repair changes get Steiner estimates, not wire-load models (EST-0027).
# Their global routes cannot serve: the detailed router's antenna diodes are not in them,
# and repair_design stopped with RSZ-0074 on such a net on a trial route of this design.
est::set_parasitics_src placement

# Name of a new cell or net that no earlier round has used
proc ::islay_free_name {prefix} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# Antenna nets that diodes did not mend
# A clock relay that the legalizer put north of a macro row reaches its SRAM pin on the south
# edge through about 800 um of Metal3 round the row, and the diodes beside the pin join that
# wire above Metal3, so they do not count for it (clk_relay_net_47 of release_1_2 was at 389
# against 200 after two rounds with five diodes). In the extra round that follows such
# a miss, each macro input on a net over the ratio gets a buf_16 just outside the macro edge
# beside it. The long wire then ends at the buffer's gate, seven times the SRAM pin's.
if {[info exists ::env(ECO_ANTENNA_SPLIT)]} {
  set report $::env(REPORTS_DIR)/eco_antennas_split.log
  check_antennas -report_file $report
  set split_master [[ord::get_db] findMaster sg13g2_buf_16]
  set offset [ord::microns_to_dbu 10.0]
  set handle [open $report]
  set over_nets {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} { lappend over_nets $name }
  }
  close $handle
  if {![llength $over_nets]} {
    utl::error FLW 984 "an antenna split round with no net over the ratio in $report"
  }
  foreach name [lsort -unique $over_nets] {
    set net [$block findNet $name]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin getIoType] ne "INPUT" || ![[$inst getMaster] isBlock]} continue
      lassign [lrange [$pin getAvgXY] 1 2] x y
      set box [$inst getBBox]
      set edges [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
        [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
      switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
        0 { set y [expr {[$box yMin] - $offset}] }
        1 { set y [expr {[$box yMax] + $offset}] }
        2 { set x [expr {[$box xMin] - $offset}] }
        3 { set x [expr {[$box xMax] + $offset}] }
      }
      set buffer [::islay_free_name eco_antenna]
      ::islay_insert_buffer $split_master $buffer [string map {eco_antenna_ eco_antenna_net_} $buffer] \
        $net [list $pin] $x $y [$net getSigType]
      utl::info FLW 985 "$name: $buffer beside [$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}

# Signal nets over the fanout limit
# Sign-off counts no antenna diode against the limit of 8, but repair_design does, and it
# would buffer such a net without regard to which pin each diode serves. A net over 8 loads
# with its diodes is therefore split here along its longer side, each part behind a buf_4 in
# its middle, and each diode goes with the part of the nearest gate.
set part_master [[ord::get_db] findMaster sg13g2_buf_4]
set parts_added 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads {}
  set diodes {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      set driver $pin
    } elseif {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $pin
    } else {
      lappend loads [list {*}[lrange [$pin getAvgXY] 1 2] $pin]
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength $loads] + [llength $diodes] <= 8} continue
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set parts [expr {min([llength $loads], ([llength $loads] + [llength $diodes] + 7) / 8)}]
  if {$parts < 2} continue
  set size [expr {([llength $loads] + $parts - 1) / $parts}]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    lappend groups [lmap member $members { lindex $member 2 }]
  }
  foreach diode $diodes {
    lassign [lrange [$diode getAvgXY] 1 2] diode_x diode_y
    set best 0
    set best_distance 1e12
    for {set index 0} {$index < [llength $groups]} {incr index} {
      foreach pin [lindex $groups $index] {
        lassign [lrange [$pin getAvgXY] 1 2] x y
        set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $diode]]
  }
  foreach pins $groups {
    incr parts_added
    set name [::islay_free_name eco_fanout]
    ::islay_insert_buffer $part_master $name [string map {eco_fanout_ eco_fanout_net_} $name] $net $pins \
      {*}[::islay_centroid $pins] SIGNAL
  }
  utl::info FLW 966 "[$net getName]: [llength $loads] loads and [llength $diodes] diodes split into $parts parts"
}

# Long wires over the slew limit
# repair_design leaves some single long wires: on a trial route a buf_8 drove two gates over
# 755 um of vertical wire (1.04 ns at slow, extracted), and three rounds left it, since the
# repair judges a net that it has touched on a straight Steiner estimate. Each pin within 10%
# of the limit on the extraction gets a buf_8 halfway from its driver first, which takes over
# the loads beyond that point.
set relay_master [[ord::get_db] findMaster sg13g2_buf_8]
set relays 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {[get_property $pin direction] ne "input" || $slew <= 0.9} continue
  set load [sta::sta_to_db_pin $pin]
  if {$load eq "NULL"} continue
  set net [$load getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} { set driver $other }
  }
  if {$driver eq ""} continue
  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  lassign [lrange [$load getAvgXY] 1 2] load_x load_y
  set half [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 2}]
  incr relays
  set name [::islay_free_name eco_relay]
  set beyond {}
  foreach other [$net getITerms] {
    if {[$other getIoType] ne "INPUT"} continue
    lassign [lrange [$other getAvgXY] 1 2] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) >= $half} { lappend beyond $other }
  }
  ::islay_insert_buffer $relay_master $name [string map {eco_relay_ eco_relay_net_} $name] $net $beyond \
    [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}] SIGNAL
  utl::info FLW 967 "[get_full_name $pin]: [format %.3f $slew] ns, $name halfway from its driver"
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# No buffer removal: merging the global routes of a removed buffer's two nets stops with
# GRT-0703 on this routed block
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
source $::env(ISLAY_FLOW_DIR)/scripts/macro_diodes.tcl
set macro_diodes [::islay_macro_diodes]

# Legal places for new and resized cells only
# Every other cell is locked while the detailed placer runs, so that no routed cell moves
# under the wires of its neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
::islay_diode_distances $macro_diodes

# Wires with an extended end point
# The detailed router of this OpenROAD build reads a turn into such a point as one diagonal
# segment and stops with DRT-1010, on nets that the repair never touched (60 nets of
# route_run1). Those nets are routed again from their guides as well.
proc ::islay_has_extension {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT_EXT} { return 1 }
  }
  return 0
}

# Wires of every net whose pins changed or moved are rebuilt
set changed 0
set extended 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $before $name] && [dict get $before $name] eq [::islay_net_signature $net]} {
    if {$wire eq "NULL" || ![::islay_has_extension $wire]} continue
    incr extended
  } else {
    incr changed
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 960 "$changed nets changed by the repair and $extended nets with extended ends are routed again"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas on the new wires, two rounds at most
foreach round {1 2} {
  if {![check_antennas]} break
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

# Finishing
# The database is written ahead of the extraction below, which drops the router's patches.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_out.spef
::islay_read_corners $::env(RESULTS_DIR)/6_eco_out.spef
::islay_timing_summary "after the ECO"

# Verdict of the round on the extracted layout
# The antenna repair above adds diodes after the slew repair, so the round is judged here.
# The Makefile runs another round while this line says MISSES, and stops after the last
# round if a pin is still over its slew, capacitance or fanout limit.
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
# sta::max_fanout_violation_count crashes in this build, so loads are counted on the nets
set fanouts 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set loads 0
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} { incr loads }
  }
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT" && [[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
  }
  if {$loads > 8} { incr fanouts }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set diodes [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]

# Port registers against the mean at both corners; past 0.4 ns the stage stops after the
# last round, which leaves 0.1 ns for sign-off's typical corner and its own extraction
set port_offset 0.0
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
set skew [expr {abs($port_offset) <= 0.4 ? "clean" : "over"}]
source $::env(ISLAY_FLOW_DIR)/scripts/slew_report.tcl
::islay_slew_report "after the ECO" [::islay_pin_slews]
# A net left over the antenna ratio after the two repairs above gets another round. In the
# first run of release 1.1 one relay net from the long-wire step was left at a ratio of
# 315 on Metal2 (limit 200), and sign-off failed it.
set antennas [expr {$antenna_nets == 0 ? "clean" : "over"}]
set verdict [expr {$slews + $caps + $fanouts == 0 && $setup >= 0.0 && $hold >= 0.0 && $skew eq "clean" \
  && $antennas eq "clean" ? "CLEAN" : "MISSES"}]
set electrical [expr {$slews + $caps + $fanouts == 0 ? "clean" : "over"}]
puts [format "ECO %s: %d slew, %d capacitance, %d fanout misses (electrical %s), setup %.3f ns, hold %.3f ns, %d diodes, %d antenna nets (antennas %s), port skew %.3f ns (%s), %d clock pins hung" \
  $verdict $slews $caps $fanouts $electrical $setup $hold $diodes $antenna_nets $antennas $port_offset $skew $hung]
