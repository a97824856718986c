# Command limit ECO on release 1.1's routed block (make eco-cmd-limit)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(ISLAY_FLOW_DIR)/scripts/corner_rc.tcl
source $::env(FASTROUTE_TCL)
source $::env(ISLAY_FLOW_DIR)/scripts/procs.tcl
source $::env(ISLAY_FLOW_DIR)/scripts/corner_scale.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set report_dir $::env(ECO_REPORTS)

# Release parasitics at both corners, as in the release ECO
foreach corner {slow fast} {
  set scaled $::env(ECO_WORK)/start_$corner.spef
  ::islay_scaled_spef $::env(ECO_START_SPEF) $corner $scaled
  read_spef -corner $corner $scaled
}
set ::clock_tree_built 1
read_sdc $::env(ISLAY_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Start cells, their places and the pins of every net
proc ::eco_net_signature {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins "[$inst getName]/[[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}
set start_place [dict create]
set start_master [dict create]
set out [open $report_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set start_place $name "[$inst getLocation] [$inst getOrient]"
  dict set start_master $name $master
  if {![string match sg13g2_fill* $master]} {
    puts $out "$name $master [$inst getLocation] [$inst getOrient]"
  }
}
close $out
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [::eco_net_signature $net]
}

# Plan of the cone comparison (flow/eco/cone_patch.py)
set new_insts {}
set new_flops {}
set new_gates {}
set rewired {}
set deferred {}
set rewired_nets {}
set tie_count 0

proc ::eco_pin_net {ref} {
  set block [ord::get_db_block]
  set net [$block findNet [string range $ref 4 end]]
  if {$net eq "NULL"} { utl::error FLW 990 "plan names a missing net $ref" }
  return $net
}

set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  set fields [split $line " "]
  set kind [lindex $fields 0]
  switch $kind {
    SIG {
      set candidates([lindex $fields 1]) [lrange $fields 2 end]
    }
    NET {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        utl::error FLW 991 "net [lindex $fields 1] exists already"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    FLOP - CELL - GATE {
      lassign $fields kind name master
      if {[$block findInst $name] ne "NULL"} { utl::error FLW 992 "instance $name exists already" }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend new_insts $inst
      if {$kind eq "FLOP"} {
        [$inst findITerm Q] connect [$block findNet [lindex $fields 3]]
        lappend new_flops $inst
        continue
      }
      if {$kind eq "GATE"} { lappend new_gates $inst }
      foreach item [lrange $fields 3 end] {
        lassign [split $item =] pin ref
        lappend deferred [list [$inst findITerm $pin] $ref]
      }
    }
    CONNECT - REWIRE {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} { utl::error FLW 993 "plan names a missing register [lindex $fields 1]" }
      foreach item [lrange $fields 2 end] {
        lassign [split $item =] pin ref
        set iterm [$inst findITerm $pin]
        if {$kind eq "REWIRE"} {
          lappend rewired_nets [$iterm getNet]
          $iterm disconnect
          lappend rewired $inst
        }
        lappend deferred [list $iterm $ref]
      }
    }
  }
}
close $plan

# Connections to new nets now, the rest once the new cells have places
set later {}
foreach item $deferred {
  lassign $item iterm ref
  if {[string match net:* $ref]} {
    $iterm connect [::eco_pin_net $ref]
  } else {
    lappend later $item
  }
}
utl::info FLW 994 "[llength $new_insts] cells created from the plan, [llength [lsort -unique $rewired]] registers rewired"

# First places: each new cell at the mean of the cells it shares a net with, the start
# cells held, over a few rounds. A signal that a single start net carries counts too.
proc ::eco_neighbours {inst fixed_only} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set count 0
    foreach other [$net getITerms] {
      if {[incr count] > 12} break
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {$fixed_only && [info exists ::eco_new([$cell getName])]} continue
      if {![info exists ::eco_placed([$cell getName])] && [info exists ::eco_new([$cell getName])]} continue
      lappend places [$cell getLocation]
    }
  }
  return $places
}
foreach inst $new_insts { set ::eco_new([$inst getName]) 1 }
foreach item $later {
  lassign $item iterm ref
  if {![string match sig:* $ref]} continue
  set nets $candidates([string range $ref 4 end])
  if {[llength $nets] == 1} {
    set driver [::islay_driver [$block findNet [lindex $nets 0]]]
    if {$driver ne ""} { lappend hints([[$iterm getInst] getName]) [$driver getLocation] }
  }
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set places [::eco_neighbours $inst 0]
    if {[info exists hints([$inst getName])]} { lappend places {*}$hints([$inst getName]) }
    if {![llength $places]} continue
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    set ::eco_placed([$inst getName]) 1
  }
}
foreach inst $new_insts {
  if {![info exists ::eco_placed([$inst getName])]} { $inst setLocation {*}$middle }
  $inst setPlacementStatus PLACED
}

# Loads on a net, antenna diodes aside
proc ::eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getMaster] ne $::eco_diode} { incr loads }
  }
  return $loads
}
set ::eco_diode [$db findMaster sg13g2_antennanp]

# Nearest net of a list to a cell, below the fanout limit where one is
proc ::eco_nearest {nets inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_cost 1e18
  foreach net $nets {
    if {[llength [$net getBTerms]] && [llength $nets] > 1} continue
    set driver [::islay_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getLocation] net_x net_y
    set cost [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {[::eco_loads $net] >= 8} { set cost [expr {$cost + 1e12}] }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# Clock leaves: tree nets ahead of every gate that drive no buffer, and the nets below each gate
proc ::eco_below {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$current getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set cell [$load getInst]
      if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} continue
      set output [[$cell findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}
# Clock nets of the port registers, and every net above them up to the clock ports. A new
# load on one of them moves those registers' arrival, which sign-off holds near the mean,
# so new flops and gates hang elsewhere.
set port_clock_nets {}
foreach clock {clk pclk} {
  dict for {cell pin} [::islay_port_registers $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL" && ![dict exists $port_clock_nets [$net getName]]} {incr depth} {
      dict set port_clock_nets [$net getName] 1
      set driver [::islay_driver $net]
      if {$driver eq ""} break
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
}
proc ::eco_free_clock_nets {nets} {
  return [lmap net $nets { if {[dict exists $::eco_port_clock_nets [$net getName]]} continue; set net }]
}
set ::eco_port_clock_nets $port_clock_nets
set clock_leaves {}
foreach entry [::islay_tree_of clk] {
  set net [lindex $entry 0]
  if {[::islay_is_leaf $net]} { lappend clock_leaves $net }
}
set ::eco_clock_leaves [::eco_free_clock_nets $clock_leaves]
utl::info FLW 1013 "[dict size $port_clock_nets] clock nets lead to port registers, [llength $::eco_clock_leaves] of [llength $clock_leaves] clk leaves do not"

# Net for a new flop below a clock gate: a net below the gate or one of its copies that
# reaches no port register and has room, else a new copy of the gate beside the flop, hung
# in turn on a free leaf or below a copy of the gate above it
proc ::eco_gate_net {gates inst} {
  set block [ord::get_db_block]
  set nets {}
  foreach gate $gates {
    lappend nets {*}[::eco_free_clock_nets [::eco_below [[$gate findITerm GCLK] getNet]]]
  }
  set net [::eco_nearest $nets $inst]
  if {$net ne "" && [::eco_loads $net] < 8} { return $net }
  set gate [lindex $gates 0]
  set parent [::islay_gate_above [[$gate findITerm CLK] getNet]]
  set copy [odb::dbInst_create $block [$gate getMaster] $::eco_prefix\_gate_copy_[incr ::eco_copies]]
  foreach pin {GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  set net [odb::dbNet_create $block $::eco_prefix\_gate_copy_net_$::eco_copies]
  [$copy findITerm GCLK] connect $net
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  set ::eco_new([$copy getName]) 1
  if {$parent eq ""} {
    [$copy findITerm CLK] connect [::eco_nearest $::eco_clock_leaves $copy]
  } else {
    [$copy findITerm CLK] connect [::eco_gate_net [list $parent] $copy]
  }
  utl::info FLW 995 "[$copy getName]: copy of [$gate getName] for [$inst getName]"
  return $net
}
set ::eco_prefix $prefix
set ::eco_copies 0

set tie_masters [dict create tie0 [$db findMaster sg13g2_tielo] tie1 [$db findMaster sg13g2_tiehi]]
foreach item $later {
  lassign $item iterm ref
  set inst [$iterm getInst]
  if {[string match sig:* $ref]} {
    set nets {}
    foreach name $candidates([string range $ref 4 end]) { lappend nets [$block findNet $name] }
    $iterm connect [::eco_nearest $nets $inst]
  } elseif {$ref in {tie0 tie1}} {
    set tie [odb::dbInst_create $block [dict get $tie_masters $ref] ${prefix}_tie_[incr tie_count]]
    set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_count]
    [$tie findITerm [expr {$ref eq "tie0" ? "L_LO" : "L_HI"}]] connect $net
    $iterm connect $net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
  } elseif {$ref eq "root:clk"} {
    $iterm connect [::eco_nearest $::eco_clock_leaves $inst]
  } elseif {[string match gate:* $ref]} {
    $iterm connect [::eco_gate_net [lmap name [split [string range $ref 5 end] ,] { $block findInst $name }] $inst]
  } else {
    utl::error FLW 996 "unknown reference $ref"
  }
}

# Dead gates: start cells whose outputs drive nothing once the registers are rewired, with
# the antenna diodes on their nets
proc ::eco_sweep {queue} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [::eco_loads $net] > 0} continue
    set driver [::islay_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(sdf|df|dl[^y]|slgcp|lgcp)} $master] || [[$driver getMaster] isBlock]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend queue [$input getName]
      }
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell ne $driver} {
        lappend removed [$cell getName]
        odb::dbInst_destroy $cell
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return $removed
}
set removed [::eco_sweep [lmap net $rewired_nets { $net getName }]]

# Scan chains as stitched, from each scan_in to its scan_out
# Repair has put buffers and delay cells into the scan hops, so each hop is followed through them.
proc ::eco_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  for {set step 0} {$step < 5000} {incr step} {
    set next ""
    set queue [list $net]
    while {[llength $queue] && $next eq ""} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach it [$current getITerms] {
        if {[$it getIoType] ne "INPUT"} continue
        set pin [[$it getMTerm] getName]
        set cell [$it getInst]
        set master [[$cell getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
          set next $cell
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend queue [[$cell findITerm X] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  return $members
}
proc ::eco_chain_lengths {} {
  set lengths {}
  for {set chain 0} {$chain < $::env(ISLAY_SCAN_CHAINS)} {incr chain} {
    set flops 0
    foreach cell [::eco_chain $chain] {
      if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} { incr flops }
    }
    lappend lengths $flops
  }
  return $lengths
}

# New flops into the chains: each into a shortest chain, right after its nearest clk flop
# whose successor is a clk flop too, so that no lockup latch, first synchronizer stage or
# chain end is disturbed
set chains {}
for {set chain 0} {$chain < $::env(ISLAY_SCAN_CHAINS)} {incr chain} { lappend chains [::eco_chain $chain] }
set lengths [::eco_chain_lengths]
utl::info FLW 998 "chain lengths before: $lengths"
set clk_root [::islay_clock_sources]
set scan_nets {}
foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}$lengths]
  lassign [$flop getLocation] x y
  set best ""
  set best_cost 1e18
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lindex $lengths $chain] != $shortest} continue
    set members [lindex $chains $chain]
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
      set here [lindex $members $i]
      set next [lindex $members [expr {$i + 1}]]
      if {![string match sg13g2_sdf* [[$here getMaster] getName]] || ![string match sg13g2_sdf* [[$next getMaster] getName]]} continue
      if {[regexp {\.meta_q[^.]*$} [$here getName]] || [lindex [dict get $clk_root [$here getName]] end] ne "clk"
          || [lindex [dict get $clk_root [$next getName]] end] ne "clk"} continue
      lassign [$here getLocation] here_x here_y
      set cost [expr {abs($here_x - $x) + abs($here_y - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $chain $i]
      }
    }
  }
  if {$best eq ""} { utl::error FLW 999 "no place in a chain for [$flop getName]" }
  lassign $best chain i
  set members [lindex $chains $chain]
  set here [lindex $members $i]
  set next [lindex $members [expr {$i + 1}]]
  [$flop findITerm SCD] connect [[$here findITerm Q] getNet]
  lappend scan_nets [[[$next findITerm SCD] getNet] getName]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
  lset chains $chain [linsert $members [expr {$i + 1}] $flop]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  utl::info FLW 1000 "[$flop getName] into chain $chain after [$here getName]"
}
lappend removed {*}[::eco_sweep $scan_nets]
set out [open $report_dir/removed_cells.txt w]
puts $out [join [lsort $removed] "\n"]
close $out
utl::info FLW 997 "[llength $removed] dead start cells removed"
set lengths [::eco_chain_lengths]
utl::info FLW 1001 "chain lengths after: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 1002 "scan chains unbalanced after stitching: $lengths"
}

# Every cell that was not there at the start is new, repair's too
proc ::eco_new_insts {start_master} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_master [$inst getName]]} {
      lappend insts $inst
      set ::eco_new([$inst getName]) 1
    }
  }
  return $insts
}
# Legal places for new cells only: every start cell is locked meanwhile
proc ::eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::eco_new([$inst getName])] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set failed [catch {detailed_placement}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $failed
}

# Fill cells are taken out while the new cells find legal places and the changed nets are
# routed, as in the release flow, which fills after routing. They are put back under their
# own names further below wherever no new cell or grown start cell covers them. The new
# cells are legalized once before the repair, so that it sees their wires, and once after.
set fills {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_fill* [$master getName]]} continue
  lappend fills [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
# First places off rows, over a macro or a blockage, where the long-wire repair can put its
# buffers and the mean of the neighbours can fall, are moved to the nearest free row spot,
# since the detailed placer searches only 100 rows and 500 sites around a cell.
set halo [ord::microns_to_dbu 2.0]
set obstacles {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc ::eco_blocked {x y obstacles} {
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [$box xMin] [$box xMax] [$box yMin]]
}
proc ::eco_snap {insts obstacles spans} {
  set halo [ord::microns_to_dbu 2.0]
  set moved_off 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance 1e18
    foreach span $spans {
      lassign $span x0 x1 row_y
      set distance [expr {abs($row_y - $y)}]
      if {$distance >= $best_distance} continue
      set row_x [expr {min(max($x, $x0), $x1 - $width)}]
      foreach candidate [list $row_x [expr {$row_x - 5 * $halo}] [expr {$row_x + 5 * $halo}]] {
        set total [expr {$distance + abs($candidate - $x)}]
        if {$total >= $best_distance || $candidate < $x0 || $candidate > $x1 - $width} continue
        if {[::eco_blocked $candidate $row_y $obstacles] || [::eco_blocked [expr {$candidate + $width}] $row_y $obstacles]} continue
        set best [list $candidate $row_y]
        set best_distance $total
      }
    }
    if {$best ne "" && $best ne [list $x $y]} {
      $inst setLocation {*}$best
      incr moved_off
    }
  }
  utl::info FLW 1010 "$moved_off new cells moved onto a row before legalization"
}

::eco_snap [::eco_new_insts $start_master] $obstacles $spans
if {[::eco_legalize]} { utl::error FLW 1009 "no legal places for the new cells" }

# Timing repair on the release parasitics, with Steiner estimates on changed nets
est::set_parasitics_src placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Resized start cells stay where they are. One that no longer fits beside its neighbours,
# fill aside, gets its old master back and is held, and setup is repaired again around it.
proc ::eco_fit_resized {start_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set resized_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [[$inst getMaster] getName] ne [dict get $start_master $name]} {
      lappend resized_cells $inst
      set rows([lindex [$inst getLocation] 1]) 1
    }
  }
  foreach inst [$block getInsts] {
    set y [lindex [$inst getLocation] 1]
    if {![info exists rows($y)] || [string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend row_cells($y) [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set ::eco_kept {}
  set reverted {}
  foreach inst $resized_cells {
    set box [$inst getBBox]
    set fits 1
    foreach cell $row_cells([lindex [$inst getLocation] 1]) {
      lassign $cell x0 x1 name
      if {$name ne [$inst getName] && $x1 > [$box xMin] && $x0 < [$box xMax]} { set fits 0 }
    }
    if {$fits} {
      lappend ::eco_kept $inst
    } else {
      $inst swapMaster [$db findMaster [dict get $start_master [$inst getName]]]
      $inst setDoNotTouch 1
      lappend reverted $inst
    }
  }
  utl::info FLW 1007 "[llength $resized_cells] start cells resized, [llength $reverted] of them given their old master back"
  return $reverted
}

# Held cells can make a repair stop with ODB-0370 where it would buffer their pins, so each
# repair runs under catch and the slack is reported after it
set reverted_cells {}
for {set round 1} {$round <= 3} {incr round} {
  if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal} message]} {
    utl::warn FLW 1014 "setup repair round $round stopped: $message"
  }
  set reverted [::eco_fit_resized $start_master]
  lappend reverted_cells {*}$reverted
  report_worst_slack -max
  if {![llength $reverted]} break
}
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)} message]} {
  utl::warn FLW 1015 "hold repair stopped: $message"
}

# Hold misses that the repair leaves (RSZ-0064) on scan hops get a delay cell in front of
# the pin, since a scan hop has the whole shift period to spare
set delay_count 0
foreach pin [get_pins -quiet -hierarchical */SCD] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack >= $::env(ECO_HOLD_MARGIN) || $slack < -1.0} continue
  set name [get_full_name $pin]
  incr delay_count
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name ${prefix}_hold_$delay_count -net_name ${prefix}_hold_net_$delay_count
  utl::info FLW 1016 [format "%s: hold slack %.3f ns, delay cell %s_hold_%d" $name $slack $prefix $delay_count]
}
lappend reverted_cells {*}[::eco_fit_resized $start_master]
set kept $::eco_kept
foreach inst $reverted_cells {
  $inst setDoNotTouch 0
}
report_worst_slack -max
report_worst_slack -min

# Global routes from here on follow the changes. The edits and repairs above run ahead of
# the incremental window, since repair_timing stopped inside it with GRT-0703 on a copied
# cone, so every net that they changed is marked for the router further below.
# Metal4 over the macros holds their supply pins, which the incremental global route does
# not count: nets of the ECO that crossed an SRAM there left over 300 shorts with VDD and
# VSS that the detailed router could not clear. The global route sees a Metal4 blockage over
# each macro, 15 um in from its edges to leave the pins at the edge reachable, and the
# blockages go again before detailed routing, whose own shapes already hold those pins.
set metal4 [[$db getTech] findLayer Metal4]
set margin [ord::microns_to_dbu 15.0]
set macro_blocks {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  lappend macro_blocks [odb::dbObstruction_create $block $metal4 [expr {[$box xMin] + $margin}] \
    [expr {[$box yMin] + $margin}] [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
}
global_route -start_incremental

::eco_snap [::eco_new_insts $start_master] $obstacles $spans
if {[::eco_legalize]} { utl::error FLW 1009 "no legal places for the cells of the repair" }
check_placement -verbose

# No start cell may have moved
proc ::eco_check_moved {start_place} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} continue
    if {"[$inst getLocation] [$inst getOrient]" ne [dict get $start_place $name]} { lappend moved $name }
  }
  if {[llength $moved]} {
    utl::error FLW 1004 "[llength $moved] start cells moved: [join [lrange $moved 0 9] {, }]"
  }
}
::eco_check_moved $start_place

# Wires of every net whose pins changed or moved are rebuilt
# The detailed router of this OpenROAD build stops with DRT-1010 on a wire with an extended
# end point, which its own earlier runs leave, so such nets are routed again from their
# guides as in the release ECO.
proc ::eco_has_extension {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT_EXT} { return 1 }
  }
  return 0
}
set changed 0
set extended 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $before $name] && [dict get $before $name] eq [::eco_net_signature $net]} {
    if {$wire eq "NULL" || ![::eco_has_extension $wire]} continue
    incr extended
  } else {
    incr changed
    set pin [lindex [$net getITerms] 0]
    if {$pin ne ""} {
      $pin disconnect
      $pin connect $net
    }
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1005 "$changed nets changed by the ECO and $extended nets with extended ends are routed again"
global_route -end_incremental -allow_congestion
foreach obstruction $macro_blocks {
  odb::dbObstruction_destroy $obstruction
}
set route_args [list -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 24 -verbose 1]
detailed_route {*}$route_args

# Antennas on the new wires, two rounds at most, with the start cells locked while the
# diodes are placed
foreach round {1 2} {
  if {![check_antennas]} break
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_place [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  repair_antennas -allow_congestion
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.log]
::eco_check_moved $start_place

# Fill back where no new cell or grown start cell stands, and new fill in the gaps left
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_master [$inst getName]]} { lappend new_insts $inst }
}
set grid [ord::microns_to_dbu 20.0]
foreach inst [concat $new_insts $kept] {
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $grid}]} {$i <= [$box xMax] / $grid} {incr i} {
    for {set j [expr {[$box yMin] / $grid}]} {$j <= [$box yMax] / $grid} {incr j} {
      lappend covers($i,$j) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set cleared {}
foreach fill $fills {
  lassign $fill name master x y orient status
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set covered 0
  foreach key [lsort -unique [list "[expr {$x / $grid}],[expr {$y / $grid}]" "[expr {$x1 / $grid}],[expr {$y1 / $grid}]" \
      "[expr {$x / $grid}],[expr {$y1 / $grid}]" "[expr {$x1 / $grid}],[expr {$y / $grid}]"]] {
    if {![info exists covers($key)]} continue
    foreach box $covers($key) {
      lassign $box bx0 by0 bx1 by1
      if {$x1 > $bx0 && $x < $bx1 && $y1 > $by0 && $y < $by1} { set covered 1 }
    }
  }
  if {$covered} {
    lappend cleared $fill
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
utl::info FLW 1003 "[llength $cleared] fill cells give way to [llength $new_insts] new cells"

# New fill in the sites of the cleared fill cells that no new cell took. filler_placement
# cannot serve here: it keeps the detailed placer's picture from before the fill came back
# and fills the whole core a second time.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_1 [$db findMaster sg13g2_fill_1]
set fill_count 0
set out [open $report_dir/fill_cleared.txt w]
foreach fill $cleared {
  lassign $fill name master x y orient status
  puts $out $name
  set free {}
  for {set sx $x} {$sx < $x + [$master getWidth]} {incr sx $site} {
    set taken 0
    set key "[expr {$sx / $grid}],[expr {$y / $grid}]"
    if {[info exists covers($key)]} {
      foreach box $covers($key) {
        lassign $box bx0 by0 bx1 by1
        if {$sx + $site > $bx0 && $sx < $bx1 && $y + [$master getHeight] > $by0 && $y < $by1} { set taken 1 }
      }
    }
    if {!$taken} { lappend free $sx }
  }
  foreach sx $free {
    set inst [odb::dbInst_create $block $fill_1 ${prefix}_FILL_[incr fill_count]]
    $inst setOrient $orient
    $inst setLocation $sx $y
    $inst setPlacementStatus $status
  }
}
close $out
utl::info FLW 1011 "$fill_count new fill cells in the sites left free"
# The placer's own check can read the same stale picture, so its verdict is reported and
# sign-off's placement check judges the result
if {[catch {check_placement -verbose}]} {
  utl::warn FLW 1012 "check_placement failed after the fill was put back"
}
global_connect

# Figures against the start
set added 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start_master [$inst getName]] && ![string match sg13g2_fill* $master]} { incr added }
}
set gone 0
dict for {name master} $start_master {
  if {![string match sg13g2_fill* $master] && [$block findInst $name] eq "NULL"} { incr gone }
}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_master $name] && [[$inst getMaster] getName] ne [dict get $start_master $name]} { lappend resized $name }
}
set out [open $report_dir/figures.txt w]
puts $out "cells_added $added"
puts $out "cells_removed $gone"
puts $out "cells_resized [llength $resized]"
puts $out "cells_moved 0"
puts $out "fill_cleared [llength $cleared]"
puts $out "nets_rerouted $changed"
puts $out "nets_extended_ends $extended"
puts $out "antenna_nets $antenna_nets"
puts $out "chain_lengths $lengths"
close $out
utl::info FLW 1006 "ECO figures: $added cells added, $gone removed, [llength $resized] resized, 0 moved, $changed nets rerouted, $antenna_nets antenna nets"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
