# Hand-off views of the routed block: one timing model per session and corner, or the LEF abstract
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEWS_CORNER)
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/flow/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/flow/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib] \
  lef [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib build/flow/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# LEF abstract
if {$corner eq "lef"} {
  set lef_file $::env(VIEWS_DIR)/islay_wfc.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Die less holes, in vertical slabs
  proc ::islay_clear_rects {die holes} {
    lassign $die x_low y_low x_high y_high
    set edges [list $x_low $x_high]
    foreach hole $holes {
      lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]

    set rects {}
    set previous {}
    set start $x_low
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set blocked {}
      foreach hole $holes {
        lassign $hole hole_left hole_bottom hole_right hole_top
        if {$hole_left < $right && $hole_right > $left} {
          lappend blocked [list $hole_bottom $hole_top]
        }
      }
      set spans {}
      set y $y_low
      foreach span [lsort -integer -index 0 $blocked] {
        lassign $span bottom top
        if {$bottom > $y} {
          lappend spans [list $y $bottom]
        }
        set y [expr {max($y, $top)}]
      }
      if {$y < $y_high} {
        lappend spans [list $y $y_high]
      }
      if {$spans ne $previous} {
        foreach span $previous {
          lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
        }
        set previous $spans
        set start $left
      }
    }
    foreach span $previous {
      lappend rects [list $start [lindex $span 0] $x_high [lindex $span 1]]
    }
    return $rects
  }

  # Pin keep-clear by layer
  # The tool covers each used layer with the bounding box of the block's shapes, which stops at
  # the core's east edge and also covers the pins. We obstruct the whole die instead and leave
  # each pin clear by the layer's spacing to wide metal, so it can be reached from outside.
  set block [ord::get_db_block]
  set units_per_micron [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set wide [expr {max([$die dx], [$die dy])}]

  set keep_clear [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing $wide [expr {max([$box getDX], [$box getDY])}]]
        dict lappend keep_clear [$layer getName] [list \
          [expr {max([$box xMin] - $spacing, [$die xMin])}] [expr {max([$box yMin] - $spacing, [$die yMin])}] \
          [expr {min([$box xMax] + $spacing, [$die xMax])}] [expr {min([$box yMax] + $spacing, [$die yMax])}]]
      }
    }
  }

  # Tool's OBS section
  set channel [open $lef_file]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  set obs_first [lsearch -exact $lines "  OBS"]
  set obs_last [lsearch -exact -start [expr {max($obs_first, 0)}] $lines "  END"]
  if {$obs_first < 0 || $obs_last < 0} {
    error "no OBS section in $lef_file"
  }

  # Obstructions up to the die edge
  set obstructions [list "  OBS"]
  foreach line [lrange $lines $obs_first $obs_last] {
    if {![regexp {^    LAYER (\S+) ;$} $line -> layer_name]} {
      continue
    }
    lappend obstructions $line
    set holes {}
    if {[dict exists $keep_clear $layer_name]} {
      set holes [dict get $keep_clear $layer_name]
    }
    foreach rect [::islay_clear_rects $die_box $holes] {
      lappend obstructions [format "     RECT  %.11g %.11g %.11g %.11g ;" \
        {*}[lmap value $rect {expr {$value / $units_per_micron}}]]
    }
  }
  lappend obstructions "  END"

  set channel [open $lef_file w]
  puts $channel [join [lreplace $lines $obs_first $obs_last {*}$obstructions] "\n"]
  close $channel
  exit
}

# Timing model with the routed parasitics and the built tree
# The extraction is nominal, so the model reads a copy at sign-off's scale for its corner.
source [file join [file dirname [info script]] corner_scale.tcl]
read_sdc $::env(VIEWS_SDC)
set scaled $::env(VIEWS_DIR)/parasitics_$corner.spef
::islay_scaled_spef $::env(VIEWS_SPEF) $corner $scaled
read_spef $scaled
file delete $scaled
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end
write_timing_model -library_name islay_wfc_$corner $::env(VIEWS_DIR)/islay_wfc_$corner.lib
