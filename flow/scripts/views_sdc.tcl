# One mode's constraints on the final database, written as a plain SDC (make flow-views)
# The mode's own constraints are read with both corners' scaled parasitics, as the ECO reads
# the flow's, so that the port budgets count from the register nearest the routed mean
# clock arrival. write_sdc then resolves every sourced file and helper into plain commands.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram build/flow/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(VIEWS_ODB)

source [file join [file dirname [info script]] corner_scale.tcl]
set mode $::env(VIEWS_MODE)
foreach corner {slow fast} {
  set scaled $::env(VIEWS_DIR)/mode_${mode}_$corner.spef
  ::islay_scaled_spef $::env(VIEWS_SPEF) $corner $scaled
  read_spef -corner $corner $scaled
  file delete $scaled
}

set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUT)
