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
