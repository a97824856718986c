# Branch balance of the clk tree (sourced by cts_post.tcl)
# The tree builder leaves the ungated register tree spread over about 1 ns, and some clock
# gate branches 0.6 ns late, while each branch is tight in itself. Each buffer or clock gate
# whose registers all sit on one side of the mean, by more than ISLAY_BALANCE_NS on average,
# is moved with its branch to a buffered tree net whose latency differs by that offset.
set block [ord::get_db_block]

# Buffered nets of the clk tree ahead of every clock gate, with their drivers
proc ::islay_tree {block} {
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
  return $tree
}

# Register clock pins and nets below an instance of the tree
proc ::islay_below {inst} {
  set registers {}
  set nets {}
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$current getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[$net getSigType] in {POWER GROUND}} continue
      lappend nets [$net getName]
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^sg13g2_(buf_|slgcp|lgcp)} [$master getName]]} {
          lappend queue [$load getInst]
        } elseif {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] eq "CLK"} {
          lappend registers "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  return [list $registers $nets]
}

set limit $::env(ISLAY_BALANCE_NS)
# A longer wire than this is slower than the estimate below allows for.
set reach 400
foreach pass {1 2} {
  set tree [::islay_tree $block]
  lassign [::clock_arrival::measure clk] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set latency {}
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} { dict set latency [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}] }
  }
  set tree_latency {}
  foreach entry $tree {
    lassign $entry net driver x y
    dict set tree_latency [$net getName] [::islay_latency $driver slow]
  }

  # Buffers and clock gates fed by the ungated tree, from the root down
  set movable {}
  foreach entry $tree {
    set net [lindex $entry 0]
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set inst [$load getInst]
      if {![regexp {^sg13g2_(buf_|slgcp|lgcp)} [[$inst getMaster] getName]]} continue
      lappend movable [list [dict get $tree_latency [$net getName]] $load]
    }
  }
  set movable [lsort -real -index 0 $movable]

  # A branch is moved only when every register below it is off to the same side, and
  # nothing below a moved branch moves again in the same pass.
  set moved 0
  set moved_nets {}
  foreach item $movable {
    set pin [lindex $item 1]
    if {[dict exists $moved_nets [[$pin getNet] getName]]} continue
    set inst [$pin getInst]
    lassign [::islay_below $inst] registers below
    set offsets {}
    foreach register $registers {
      if {[dict exists $latency $register]} { lappend offsets [expr {[dict get $latency $register] - $mean}] }
    }
    if {![llength $offsets]} continue
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    if {!(($offset > $limit && $low > 0) || ($offset < -$limit && $high < 0))} continue
    set here [::islay_latency [get_pins [$inst getName]/[[$pin getMTerm] getName]] slow]
    set target [expr {$here - $offset}]
    lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
    set best ""
    set best_cost [expr {abs($offset) * 0.5}]
    foreach entry $tree {
      lassign $entry net driver x y
      if {[$net getName] in $below || $net eq [$pin getNet]} continue
      if {[$net getITermCount] - 1 >= 8} continue
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$distance > $reach} continue
      set predicted [expr {[dict get $tree_latency [$net getName]] + $distance * 1e-4}]
      set cost [expr {abs($predicted - $target) + $distance * 2e-4}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq ""} continue
    $pin disconnect
    $pin connect $best
    foreach net $below { dict set moved_nets $net 1 }
    incr moved
  }
  estimate_parasitics -placement
  utl::info FLW 946 [format "balance pass %d: register mean %.3f ns slow, %d of %d branches moved" \
    $pass $mean $moved [llength $movable]]
}

# Stream port registers one by one
# Port budgets count from the mean arrival, so a port register still off by more than the
# limit gets its own clock pin moved to a tree net near it with the right latency.
set tree [::islay_tree $block]
lassign [::clock_arrival::measure clk] name pins means
set mean [expr {[dict get $means slow] * 1e9}]
set tree_latency {}
foreach entry $tree {
  lassign $entry net driver x y
  dict set tree_latency [$net getName] [::islay_latency $driver slow]
}
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports {in_valid in_last in_data[*] out_ready}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {in_ready out_valid out_last out_data[*]}] -startpoints_only -flat]] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} { dict set port_registers [$inst getName] $inst }
}
set moved 0
dict for {cell inst} $port_registers {
  set clock_pin [$inst findITerm CLK]
  set offset [expr {[::islay_latency [get_pins [$inst getName]/CLK] slow] - $mean}]
  if {abs($offset) <= $limit} continue
  set target $mean
  lassign [lrange [$clock_pin getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_cost [expr {abs($offset) * 0.5}]
  foreach entry $tree {
    lassign $entry net driver x y
    if {[$net getITermCount] - 1 >= 8} continue
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $reach} continue
    set cost [expr {abs([dict get $tree_latency [$net getName]] + $distance * 1e-4 - $target) + $distance * 2e-4}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} continue
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
}
estimate_parasitics -placement
utl::info FLW 947 "[dict size $port_registers] stream port registers, $moved moved"
