# Islay-WFC sign-off configuration: the implementation's part
include = "signoff/islay_wfc.limits.toml"
design = "design.json"
patience = 4

# Build folders of the flow, as make lays them out
[vars]
synth = "build/flow/synth"
backend = "build/be/orfs"
final = "build/be/final"

[files]
synth = "$synth/islay_wfc.v"
odb = "$final/islay_wfc.odb"
gds = "$backend/results/ihp-sg13g2/islay_wfc/eco/6_final.gds"

# Own simulation model, which can hold one bit of a named macro at 0 for the bist_stuck run
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

# The kit's main rules; its extra rules are left out as at a release, since the block has
# over 10,000 cells and on route_run1 two of their parts were still running after 6 hours
[decks]
extra_rules = false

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

# A stuck SRAM bit must fail the memory BIST run
[[fault]]
patch = "tests/faults/stuck_sram_bit.patch"
fails = "bench:run/test=bist"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch where a scan chain passes from the clk tree to the pclk tree, transparent only in shift"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.meta_q_reg", "u_rst_core.sync_q_reg"]
reason = "core reset, asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.meta_q_reg", "u_rst_apb.sync_q_reg"]
reason = "APB reset, asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_q_reg", "u_cdc.ack_q_reg", "u_ctrl.core_ready_q_reg"]
reason = "request and acknowledge levels of the four-phase APB handshake, and the core's ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.req_addr_q*", "u_cdc.req_wdata_q*", "u_cdc.req_write_q_reg"]
reason = "request address, data and direction, loaded only while the handshake is idle and sampled in clk after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rsp_rdata_q*", "u_cdc.rsp_error_q_reg"]
reason = "response data and error, loaded before the acknowledge rises and sampled in pclk after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb.prdata_q*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "scan_out repeats the last flop of a chain and carries no function outside shift, where both clocks are in phase"

# Scan is added on the netlist after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, eight chains and a lockup latch are added after synthesis and placement"

# Hand-off views kept in the repository, rebuilt by make flow-views
[[rebuilt]]
committed = "views/islay_wfc.lef"
built = "build/be/views/islay_wfc.lef"

[[rebuilt]]
committed = "views/islay_wfc_*.lib"
built = "build/be/views/islay_wfc_*.lib"

[[rebuilt]]
committed = "views/islay_wfc_func.sdc"
built = "build/be/views/islay_wfc_func.sdc"

[[rebuilt]]
committed = "views/islay_wfc_mbist.sdc"
built = "build/be/views/islay_wfc_mbist.sdc"

[[rebuilt]]
committed = "views/islay_wfc_shift.sdc"
built = "build/be/views/islay_wfc_shift.sdc"
