# Islay-WFC with the command limit, made as an ECO on release 1.1's routed block
# It runs at commit 94cef8a. Release 1.2 is built from rtl/ and signed off with islay_wfc.toml.
include = "signoff/islay_wfc.limits.toml"
name = "islay_wfc-cmd_limit"
design = "designs/islay_wfc_cmd_limit.json"
patience = 4

[vars]
eco = "build/eco/cmd_limit"
results = "build/eco/cmd_limit/orfs/results/ihp-sg13g2/islay_wfc/eco"

[files]
synth = "$eco/synth/islay_wfc.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "build/be/final/islay_wfc.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "the command limit is added as an ECO on release 1.1's routed block, whose pins, outline and cell places stay"
# Cells that the ECO must remove: the gates of the old cones of out_data_q, rsp_rdata_q and
# rsp_error_q, with the repair buffers on their nets, and the buffer of a scan hop that
# a new flop splits, all left without loads. The fill cells that give way to the new cells
# are not counted as changes.
except = [
  "_39487_", "_39489_", "_39490_", "_39516_", "_39519_", "_39521_", "_39527_", "_39529_",
  "_39531_", "_39532_", "_39536_", "_39537_", "_39538_", "_39539_", "_39542_", "_39543_",
  "_39544_", "_39545_", "_39549_", "_39551_", "_39552_", "_39580_", "_39584_", "_39585_",
  "_39586_", "_39613_", "_39616_", "_39617_", "_39618_", "_39644_", "_39647_", "_39648_",
  "_39649_", "_39673_", "_39676_", "_39677_", "_39678_", "_39704_", "_39707_", "_39708_",
  "_39709_", "_39734_", "_39737_", "_39738_", "_39739_", "_39762_", "_39765_", "_39766_",
  "_39767_", "_39793_", "_39796_", "_39797_", "_39798_", "_39824_", "_39827_", "_39830_",
  "_39832_", "_39833_", "_39834_", "_39859_", "_39864_", "_39865_", "_39866_", "_39892_",
  "_39895_", "_39896_", "_39897_", "_39898_", "_39923_", "_39926_", "_39927_", "_39928_",
  "_39929_", "_39930_", "_39956_", "_48357_", "_48358_", "_48359_", "_48360_", "_48361_",
  "_48362_", "_49023_", "_49024_", "_49027_", "_49028_", "_49029_", "_49030_", "_49031_",
  "_49032_", "_49033_", "_49034_", "_49035_", "_49036_", "_49037_", "_49038_", "eco_relay_10",
  "eco_relay_67", "fanout5033", "fanout5038", "fanout5476", "fanout5480", "fanout5484", "wire13326", "wire4650",
  "wire5072", "wire5073", "wire5074", "wire5075",
]

# Size of the ECO against the patch's own synthesis. The frozen synthesis adds 1,196 cells
# (31,200 against 30,004), counted without ABC's buffers, since the floorplan step removes
# those (REMOVE_ABC_BUFFERS) and the placed block buffers its nets by repair instead. That
# is the stricter of the two counts (1,350 with the buffers), and 1.5 times it is 1,794.
[[goal]]
figure = "cells_added"
max = 1794

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

# The patched copy's own SRAM model, which can hold one bit of a named macro at 0
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["$eco/src/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

# The kit's main rules, as at the release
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
workload = "test=workload,cases=cases"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Port budgets the limits leave to the implementation, as at the release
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

[[timing.macro_pin]]
name = ["u_*.u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty sets max_capacitance 6.4e-14 pF on A_DOUT, below any pin load; the read register sits beside the macro and the SDC holds the net to its own limit"

# A stuck SRAM bit must fail the memory BIST run of the patched copy
[[fault]]
patch = "tests/faults/stuck_sram_bit.patch"
build = "make eco-cmd-limit-src"
fails = "bench:run/test=bist,cases=cases"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch where a scan chain passes from the clk tree to the pclk tree, transparent only in shift"

# Clock-domain crossings and asynchronous inputs, as at the release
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, eight chains and a lockup latch are added after synthesis and placement, and the ECO's new flops join the chains"

# Hand-off views of release 1.2 kept in the repository under views/cmd_limit/, rebuilt by
# make eco-cmd-limit-release-views from the ECO's database
[[rebuilt]]
committed = "views/cmd_limit/islay_wfc.lef"
built = "build/eco/cmd_limit/be/views/islay_wfc.lef"

[[rebuilt]]
committed = "views/cmd_limit/islay_wfc_*.lib"
built = "build/eco/cmd_limit/be/views/islay_wfc_*.lib"

[[rebuilt]]
committed = "views/cmd_limit/islay_wfc_func.sdc"
built = "build/eco/cmd_limit/be/views/islay_wfc_func.sdc"

[[rebuilt]]
committed = "views/cmd_limit/islay_wfc_mbist.sdc"
built = "build/eco/cmd_limit/be/views/islay_wfc_mbist.sdc"

[[rebuilt]]
committed = "views/cmd_limit/islay_wfc_shift.sdc"
built = "build/eco/cmd_limit/be/views/islay_wfc_shift.sdc"
