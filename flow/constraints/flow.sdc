# Implementation constraints: functional clocks with the test inputs left free, so that
# placement and repair see the shift paths as well
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

source flow/constraints/common.sdc

# The test pins' 20 ns budgets hold against the 40 ns shift clock, which the shift mode
# times. Against the 9.708 ns clock used here only their hold checks mean anything.
set_false_path -setup -from $test_in
set_false_path -setup -to [get_ports {scan_out[*]}]

# Lockup latches, once the chains are stitched
if {[llength [get_cells -quiet scan_lockup_*]]} {
  source flow/constraints/lockup.sdc
}
