# Scan chains stitched by location after global placement (POST_GLOBAL_PLACE_TCL)
#
# The flops are cut by height into equal bands, one chain each, and every chain runs east
# along the lower half of its band and back west along the upper half, so that both ends lie
# near the scan pins on the west edge. One chain takes every pclk flop last, behind a lockup
# latch, so the design passes from the clk tree to the pclk tree once and never back.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(ISLAY_SCAN_CHAINS)

# Clock root of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk pclk}} {
    utl::error FLW 941 "[$inst getName] is clocked from '$root', not from clk or pclk"
  }
  lassign [$inst getLocation] x y
  lappend flops [list [$inst getName] $root $x $y]
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 942 "only $total scan flops for $chains chains"
}

# Bands of equal size by height. Every pclk flop goes into the one chain whose band holds
# their median height, which takes that many clk flops fewer, so that the design passes from
# the clk tree to the pclk tree once.
set clk_flops {}
set pclk_flops {}
foreach flop $flops {
  if {[lindex $flop 1] eq "pclk"} { lappend pclk_flops $flop } else { lappend clk_flops $flop }
}
set clk_flops [lsort -integer -index 3 $clk_flops]
set pclk_flops [lsort -integer -index 3 $pclk_flops]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
set host 0
if {[llength $pclk_flops]} {
  set median [lindex [lindex $pclk_flops [expr {[llength $pclk_flops] / 2}]] 3]
  set rank 0
  foreach flop $clk_flops {
    if {[lindex $flop 3] < $median} { incr rank }
  }
  set host [expr {min($chains - 1, $rank * $chains / max(1, [llength $clk_flops]))}]
  if {[lindex $sizes $host] <= [llength $pclk_flops]} {
    utl::error FLW 948 "[llength $pclk_flops] pclk flops do not fit in one chain"
  }
}
set start 0
set members {}
set position [dict create]
set domain_of [dict create]
set chain_of [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [lindex $sizes $chain]
  if {$chain == $host} {
    set size [expr {$size - [llength $pclk_flops]}]
  }
  set band [lrange $clk_flops $start [expr {$start + $size - 1}]]
  incr start $size
  if {$chain == $host} {
    set band [concat $band $pclk_flops]
  }
  set names {}
  foreach flop $band {
    lassign $flop name domain x y
    lappend names $name
    dict set position $name [list $x $y]
    dict set domain_of $name $domain
    dict set chain_of $name $chain
  }
  lappend members $names
}

# A synchronizer's first stage goes into the chain of its second stage, in exchange for a
# plain flop of that chain, so that the pair can stand together. Its output then feeds
# nothing but the second stage, and no chain ends on it.
proc first_stage {name} {
  return [regexp {\.meta_q[^.]*$} $name]
}
proc second_stage_of {name} {
  regsub {\.meta_q([^.]*)$} $name {.sync_q\1} partner
  return $partner
}
dict for {name chain} $chain_of {
  if {![first_stage $name]} continue
  set partner [second_stage_of $name]
  if {![dict exists $chain_of $partner]} {
    utl::error FLW 943 "first stage $name has no second stage $partner"
  }
  set target [dict get $chain_of $partner]
  if {$target == $chain} continue
  set swap ""
  foreach other [lindex $members $target] {
    if {![first_stage $other] && ![regexp {\.sync_q[^.]*$} $other]
        && [dict get $domain_of $other] eq [dict get $domain_of $name]} {
      set swap $other
      break
    }
  }
  if {$swap eq ""} {
    utl::error FLW 949 "no plain flop in chain $target to trade for $name"
  }
  set from [lsearch -exact -inline -all -not [lindex $members $chain] $name]
  set to [lsearch -exact -inline -all -not [lindex $members $target] $swap]
  lappend from $swap
  lappend to $name
  lset members $chain $from
  lset members $target $to
  dict set chain_of $swap $chain
  dict set chain_of $name $target
}

# Order: within each group of rows, east along its lower half and west along its upper
# half, groups from south to north, pclk flops last, every first stage right in front of
# its second stage
# A band can hold flops on both sides of a macro row, such as the SRAM read registers under
# R3 and above R2. Ordered by x alone, such a chain crossed R3 and R2 at every step and
# overflowed global routing over R3 (route_run5), so a gap of more than 100 um in height
# starts a new group, and the chain crosses a macro row once, at the west end.
set group_gap [ord::microns_to_dbu 100.0]
set orders {}
foreach names $members {
  set order {}
  foreach domain {clk pclk} {
    set items {}
    foreach name $names {
      if {[dict get $domain_of $name] ne $domain || [first_stage $name]} continue
      lassign [dict get $position $name] x y
      lappend items [list $name $x $y]
    }
    set groups {}
    set group {}
    set last_y ""
    foreach item [lsort -integer -index 2 $items] {
      set y [lindex $item 2]
      if {$last_y ne "" && $y - $last_y > $group_gap} {
        lappend groups $group
        set group {}
      }
      lappend group $item
      set last_y $y
    }
    if {[llength $group]} { lappend groups $group }
    foreach group $groups {
      set middle [lindex [lindex $group [expr {[llength $group] / 2}]] 2]
      set out {}
      set back {}
      foreach item $group {
        if {[lindex $item 2] < $middle} { lappend out $item } else { lappend back $item }
      }
      foreach item [concat [lsort -integer -index 1 $out] [lsort -integer -decreasing -index 1 $back]] {
        set name [lindex $item 0]
        foreach first $names {
          if {[first_stage $first] && [second_stage_of $first] eq $name} { lappend order $first }
        }
        lappend order $name
      }
    }
  }
  lappend orders $order
}

# Registers of the APB crossing are bounded by exceptions towards the other clock, which
# would also cover a scan hop from them into a lockup latch or into scan_out. None of them is
# therefore the last flop of its clock domain in a chain.
proc crossing_register {name} {
  return [regexp {^u_cdc\.(req_addr|req_wdata|req_write|rsp_rdata|rsp_error)_q} $name]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  foreach domain {clk pclk} {
    set last -1
    for {set i 0} {$i < [llength $order]} {incr i} {
      if {[dict get $domain_of [lindex $order $i]] eq $domain} { set last $i }
    }
    if {$last < 0 || ![crossing_register [lindex $order $last]]} continue

    # Move the nearest plain flop of the domain to the end of its part
    set plain -1
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      set name [lindex $order $i]
      if {[dict get $domain_of $name] eq $domain && ![crossing_register $name]
          && ![first_stage $name] && ![regexp {\.sync_q[^.]*$} $name]} {
        set plain $i
        break
      }
    }
    if {$plain < 0} {
      utl::error FLW 947 "chain $chain has no plain $domain flop to end on"
    }
    set name [lindex $order $plain]
    set order [linsert [lreplace $order $plain $plain] $last $name]
  }
  lset orders $chain $order
}
set names $domain_of

# Lengths within one flop
set lengths {}
foreach order $orders { lappend lengths [llength $order] }
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
  utl::error FLW 944 "chain lengths $lengths differ by more than one flop"
}

# Net of an input port as its loads see it, behind any input buffer
proc port_load_net {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach it [$net getITerms] {
    set inst [$it getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [[$it getMTerm] getName] eq "A"} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# The instance pin that drives an output port, after any output buffer
proc port_driver_input {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set inst [$it getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
      return ""
    }
  }
  return ""
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [port_load_net $block "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_inst ""
  foreach name $order {
    set inst [$block findInst $name]
    set domain [dict get $names $name]

    # Lockup latch, open while the clk flop ahead of it holds its output
    if {$previous_domain eq "clk" && $domain eq "pclk"} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$chain"]
      set latch_net [odb::dbNet_create $block "scan_lockup_q_$chain"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous $latch_net
      incr latches
    }
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_domain $domain
    set previous_inst $inst
  }

  # The last flop drives scan_out through the port's buffer, or a new one
  set port "scan_out\[$chain\]"
  set input [port_driver_input $block $port]
  if {$input eq ""} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $port_net
    set input [$buffer findITerm A]
    lassign [$previous_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $input disconnect
  $input connect $previous
  set long_hops 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    lassign [dict get $position [lindex $order [expr {$i - 1}]]] x0 y0
    lassign [dict get $position [lindex $order $i]] x1 y1
    if {abs($y1 - $y0) > [ord::microns_to_dbu 300.0]} { incr long_hops }
  }
  utl::info FLW 945 "chain $chain: [llength $order] flops, from [lindex $order 0] to [lindex $order end], $long_hops hops over 300 um in height"
}

# Tie cells left without loads after the scan outputs moved
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_tielo" && $master ne "sg13g2_tiehi"} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal]} { set net [$it getNet] }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
global_connect

# The constraints read before stitching could not name the lockup latches
source $::env(ISLAY_FLOW_DIR)/constraints/lockup.sdc
utl::info FLW 946 "$chains chains of $shortest to $longest flops, $latches lockup latches"
