# Memory BIST mode
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# BIST runs with the scan inputs low and bist_en high
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]

# The one register that drives every A_BIST_EN stays high through the run, so only the
# macros' BIST ports are timed.
set_case_analysis 1 [get_pins u_mbist.bist_mode_q*/Q]

source flow/constraints/common.sdc

# scan_in feeds only scan data pins, which scan_en = 0 deselects, but the timer still checks
# them against the core clock. Its 20 ns shift budget is allowed three core cycles here.
set_multicycle_path -setup 3 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 2 -from [get_ports {scan_in[*]}]

source flow/constraints/lockup.sdc

# scan_out repeats the last flop of each chain, and the tester reads it only in shift, where
# its 20 ns budget is timed against the 40 ns shift clock.
set_false_path -to [get_ports {scan_out[*]}]
