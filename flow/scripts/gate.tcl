# Gate on the placed database for one mode: its constraints match and constrain, macros are
# legal, supplies are connected. Ends with GATE PASS or GATE FAIL and the reasons.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set mode $::env(MODE)
set failures {}

# Constraints, with every pattern of a query matched. The timer only warns on a dead
# pattern, also when it is one of a list such as {u_cdc.rsp_rdata_q* u_cdc.rsp_error_q*}
# whose other patterns match, so its warnings are read back.
utl::teeStringBegin
set status [catch {read_sdc flow/constraints/$mode.sdc} message]
set sdc_log [utl::teeStringEnd]
if {$status} {
  lappend failures "constraints: $message"
}
foreach {line code warning} [regexp -all -inline {(STA-\d+)\] ([^\n]*not found)} $sdc_log] {
  lappend failures "constraints: $warning ($code)"
}

# Unconstrained endpoints, inputs without a delay, unclocked registers, loops
set report $::env(GATE_DIR)/check_setup_$mode.txt
check_setup -verbose > $report
set handle [open $report r]
set text [string trim [read $handle]]
close $handle
foreach line [split $text "\n"] {
  if {[string match "Warning*" $line] && ![string match "*No common period*" $line]} {
    lappend failures "check_setup: $line"
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 11} {
  lappend failures "[llength $boxes] macros, not eleven"
}

# Standard cells: legal rows and sites
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Supplies: every supply pin on its net, every net joined to the grid and its taps
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      break
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "GATE FAIL $mode: $failure"
  }
  puts "GATE FAIL $mode: [llength $failures] faults"
} else {
  puts "GATE PASS $mode"
}
