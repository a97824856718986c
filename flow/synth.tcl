# Synthesis of islay_wfc for IHP SG13G2 (yosys -c)
yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_lib $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
set out_dir $::env(SYNTH_DIR)
set top islay_wfc
set period_ps 9708
file mkdir $out_dir

# Cells the mapper must not pick: the platform's list, and the delay cells, which are for
# hold repair after the clock tree
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Libraries as black boxes
read_liberty -lib $slow_lib
read_liberty -lib $macro_lib

# Elaboration
set lanes_args {}
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
  set lanes_args [list -G LANES=$::env(SYNTH_LANES)]
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$lanes_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Flip-flops held apart until mapping
# opt_merge joins flip-flops that have equal inputs, such as the BIST broadcast copies, and
# the sign-off comparison with the RTL then cannot pair their registers. Keep is cleared
# after dfflibmap, where opt_merge leaves library cells alone, so unused flops still go.
opt_clean
setattr -set keep 1 t:\$*dff*

# Generic synthesis, flat
synth -flatten -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:check
chformal -remove
delete t:\$print

# Clock gating of enabled register banks
# The gate's test enable is tied low here and joined to scan_en below, so that every gate,
# like the wrapped ones in the RTL, passes the clock during shift.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
yosys cd $top
set index 0
foreach gate [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1]] "\n"] {
  set name [lindex [split $gate /] end]
  if {[string index $name 0] ne "\$"} continue
  set new_name synth_clock_gate_$index
  incr index
  yosys rename $name $new_name
  yosys connect -port $new_name SCE scan_en
}
yosys cd ..

# Register names from the RTL
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Flip-flops and latches
techmap -map $platform/cells_latch.v
dfflibmap -liberty $slow_lib {*}$dont_use_args
setattr -unset keep
opt

# Logic mapping for delay at the slow corner
setundef -zero
set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib {*}$dont_use_args -constr $constr -D $period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
tee -o $out_dir/check.txt check
tee -o $out_dir/stat.txt stat -liberty $slow_lib -liberty $macro_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/islay_wfc.v
