# Islay-WFC sign-off configuration: the implementation's part
include = "signoff/islay_wfc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/islay_wfc.v"
odb = "build/flow/final/islay_wfc.odb"
gds = "build/flow/final/islay_wfc.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Functional mode: test pins and BIST held off
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

# Memory BIST mode: the March sequencer owns every macro
[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

# Scan shift at 25 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Port budgets the limits leave to the implementation: drivers and loads everywhere, test
# pins at half the 40 ns shift period, and the stream and APB budgets also in shift mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode", "scan_out", "bist_done", "bist_fail"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The kit's SRAM views limit A_DOUT to 0.064 fF, which no load meets
[[timing.macro_pin]]
name = ["u_*.u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty sets max_capacitance 6.4e-14 pF on A_DOUT, below any pin load; the read register sits beside the macro and the SDC holds the net to its own limit"
