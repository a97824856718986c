# Before the clock tree (PRE_CTS_TCL)

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers. Their clock pins are taken off
# the clock net here and hung on an earlier point of the finished tree by cts_post.tcl, so
# that the SRAM input hold is covered and the read path gains the same time.
set ::islay_sram_clock {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "[$inst getName]/A_CLK has no net before the clock tree"
  }
  dict set ::islay_sram_clock [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 941 "[dict size $::islay_sram_clock] SRAM clock pins detached from [lsort -unique [dict values $::islay_sram_clock]]"

# Gated clocks across macro rows
# The tree builder builds a gated tree from the middle of its registers and joins the clock
# gate to it with a plain wire. u_mbist's gate clocks BIST registers in C1, in C2 and in the
# south band, and in route_run6 that wire ran 740 um from the gate (an sg13g2_slgcp_1) with
# 2.25 ns of slew at slow. A gate whose loads lie in groups more than 100 um apart in height
# therefore drives one buffer beside it, and that buffer a buffer in the middle of each
# group, so that the tree builder builds and balances one tree per group.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set group_gap [ord::microns_to_dbu 100.0]
set split 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set gate_net [[$gate findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} continue

  # Loads by height, split at gaps
  set loads {}
  foreach load [$gate_net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    lappend loads [list [lindex [$load getAvgXY] 2] $load]
  }
  set groups {}
  set group {}
  set last ""
  foreach entry [lsort -integer -index 0 $loads] {
    lassign $entry y load
    if {$last ne "" && $y - $last > $group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set last $y
  }
  lappend groups $group
  if {[llength $groups] < 2} continue

  # Trunk buffer beside the gate
  incr split
  set trunk [odb::dbInst_create $block $buffer_master "clkgate_trunk_$split"]
  set trunk_net [odb::dbNet_create $block "clkgate_trunk_net_$split"]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $gate_net
  [$trunk findITerm X] connect $trunk_net
  $trunk setLocation {*}[$gate getLocation]
  $trunk setPlacementStatus PLACED

  # Group buffers
  set index 0
  foreach group $groups {
    incr index
    set x 0
    set y 0
    foreach load $group {
      lassign [lrange [$load getAvgXY] 1 2] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkgate_group_${split}_$index"]
    set group_net [odb::dbNet_create $block "clkgate_group_net_${split}_$index"]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm X] connect $group_net
    foreach load $group {
      $load disconnect
      $load connect $group_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 946 [format "%s/GCLK: group %d of %d loads at y %.0f um behind clkgate_group_%d_%d" \
      [$gate getName] $index [llength $group] [ord::dbu_to_microns [expr {$y / [llength $group]}]] $split $index]
  }
}
utl::info FLW 947 "$split clock gates drive their load groups through a buffer each"
