# Limiter of the patched wfc_stream_out, cut at its inputs and outputs (yosys -c)
yosys -import

read_slang --top wfc_stream_out $::env(PROOF_PATCHED_RTL)/wfc_stream_out.sv \
  $::env(PROOF_DIR)/wfc_clock_gate_open.sv
hierarchy -top wfc_stream_out
yosys proc
flatten

# Sample, frame copy and results as ports, with the beat select and the registers cut off
expose -input w:next_data w:frame_limit_q w:frame_limit_enable_q
expose w:limited_data w:next_limited

read_verilog -sv -formal $::env(PROOF_DIR)/limiter_check.sv
hierarchy -check -top limiter_check
yosys proc
flatten
chformal -lower
opt_clean

# Every sample, LIMIT and ENABLE in one step
sat -prove-asserts -verify -show-ports
