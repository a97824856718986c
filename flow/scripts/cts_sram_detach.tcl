# SRAM clock pins off the tree (PRE_CTS_TCL)
# The tree builder would balance the SRAMs with the registers. Their clock pins are taken off
# the clock net here and hung on an earlier point of the finished tree by cts_post.tcl, so
# that the SRAM input hold is covered and the read path gains the same time.
set ::islay_sram_clock {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "[$inst getName]/A_CLK has no net before the clock tree"
  }
  dict set ::islay_sram_clock [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 941 "[dict size $::islay_sram_clock] SRAM clock pins detached from [lsort -unique [dict values $::islay_sram_clock]]"
