[tasks]
bmc
cover

[options]
bmc: mode bmc
cover: mode cover
depth 30

[engines]
smtbmc yices

[script]
read_slang --top wfc_stream_out wfc_stream_out.sv wfc_clock_gate_open.sv
hierarchy -top wfc_stream_out
proc
flatten
expose w:frame_limit_enable_q w:frame_limit_q
read_verilog -sv -formal frame_copy_check.sv
prep -top frame_copy_check

[files]
wfc_stream_out.sv $PROOF_PATCHED_RTL/wfc_stream_out.sv
wfc_clock_gate_open.sv $PROOF_DIR/wfc_clock_gate_open.sv
frame_copy_check.sv $PROOF_DIR/frame_copy_check.sv
