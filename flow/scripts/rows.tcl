# Placement rows (TAPCELL_TCL): IHP needs no well taps
# Rows stop 5 um short of every macro, and rows inside a keep-out go, so that no followpin
# is left where no TopMetal1 strap can reach it.
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 30

set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::info FLW 951 "$removed rows removed inside keep-outs"
