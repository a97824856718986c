# Scan flops in place of plain ones, on the synthesized netlist ahead of the floorplan.
# This runs before the power grid is built, because scan_replace crashes after it on IHP,
# and before the constraints are read, because it replaces the flop instances that the
# exceptions name.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_verilog $::env(SCAN_INPUT)
link_design islay_wfc

set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 931 "no net scan_en for the scan enables"
}

set_dft_config -max_chains $::env(SCAN_CHAINS)
scan_replace

# Every flop is a scan flop with its enable on scan_en
set scan_flops 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    [$inst findITerm SCE] connect $scan_en
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  utl::error FLW 933 "sequential cells without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 934 "$scan_flops scan flops with their enable on scan_en"

write_verilog $::env(SCAN_OUTPUT)
