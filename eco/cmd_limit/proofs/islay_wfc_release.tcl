# Patched islay_wfc against release 1.1's with no request for 0x0018 (yosys -c)
set proof_dir $::env(PROOF_DIR)
set work $::env(PROOF_WORK)

# Sources of one side, with the register file's request valid cut at 0x0018
# Both sides answer that address differently by design, so the cut is made alike in both
# and the proof covers every access to any other address.
proc cut_sources {rtl_dir side} {
  set out $::work/$side
  file delete -force $out
  file mkdir $out
  foreach path [glob $rtl_dir/*.sv] {
    if {[file tail $path] ne "wfc_clock_gate.sv"} {
      file copy $path $out
    }
  }
  set handle [open $out/islay_wfc.sv]
  set text [read $handle]
  close $handle
  set count [regsub {(\) u_regs \(.*?\.req_valid\s+)\(req_valid\)} $text \
    {\1(req_valid \&\& req_addr != 16'h0018)} text]
  if {$count != 1} {
    error "no request valid of u_regs found in $rtl_dir/islay_wfc.sv"
  }
  set handle [open $out/islay_wfc.sv w]
  puts -nonewline $handle $text
  close $handle
  return $out
}

# Both sides flat, memories as flops, asynchronous resets as logic, the SRAM macros cut out
# Their outputs become shared inputs and their inputs outputs that must match.
proc load_side {rtl_dir side} {
  set sources [lsort [glob [cut_sources $rtl_dir $side]/*.sv]]
  yosys read_liberty -lib $::env(PROOF_MACRO_LIB)
  yosys read_slang --top islay_wfc {*}$sources $::proof_dir/wfc_clock_gate_open.sv
  yosys hierarchy -check -top islay_wfc
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys async2sync
  yosys expose -evert islay_wfc/t:RM_IHPSG13_1P_1024x64_c2_bm_bist
  yosys rename islay_wfc $side
  yosys design -stash $side
}

yosys -import

load_side $::env(PROOF_RELEASE_RTL) gold
load_side $::env(PROOF_PATCHED_RTL) gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# CMD_LIMIT, the frame copy, the limited flag and LIMITED paired with zeros
yosys cd gold
foreach {wire width} {
  u_regs.limit_enable_q 1
  u_regs.limit_q 15
  u_stream_out.frame_limit_enable_q 1
  u_stream_out.frame_limit_q 15
  u_stream_out.out_limited_q 1
  u_stream_out.limited_q 1
} {
  add -wire $wire $width
  connect -set $wire ${width}'b0
}
yosys cd

equiv_make gold gate equiv
hierarchy -top equiv
select -module equiv -count t:\$equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
