# Scan shift mode
# The tester drives clk and pclk in phase at the shift rate.
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
create_clock -name pclk -period 40.0 -waveform {0 20} [get_ports pclk]

# Test mode bypasses the reset synchronizers and scan_en selects the scan data pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/common.sdc
