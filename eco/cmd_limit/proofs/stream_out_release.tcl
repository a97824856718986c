# Patched wfc_stream_out with ENABLE held at 0 against release 1.1's (yosys -c)
set proof_dir $::env(PROOF_DIR)

# Both sides flat, memories as flops, asynchronous resets as logic
proc load_side {rtl_dir name} {
  yosys read_slang --top wfc_stream_out $rtl_dir/wfc_stream_out.sv $::proof_dir/wfc_clock_gate_open.sv
  yosys hierarchy -top wfc_stream_out
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys async2sync
  yosys rename wfc_stream_out $name
  yosys design -stash $name
}

yosys -import

load_side $::env(PROOF_RELEASE_RTL) gold
load_side $::env(PROOF_PATCHED_RTL) gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# ENABLE tied low on the patched side
delete -port gate/limit_enable
yosys cd gate
connect -set limit_enable 1'b0
yosys cd

# The new registers and LIMITED are paired with zeros on the release side, so that the
# induction proves that they stay 0
yosys cd gold
foreach {wire width} {frame_limit_enable_q 1 out_limited_q 1 limited_q 1} {
  add -wire $wire $width
  connect -set $wire 1'b0
}
add -input limit_write 1
add -input limit_value 15
add -output limited 1
connect -set limited 1'b0
yosys cd

# Every register and output paired by name, each proved from the pairs one cycle before
equiv_make gold gate equiv
hierarchy -top equiv
select -module equiv -count t:\$equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
