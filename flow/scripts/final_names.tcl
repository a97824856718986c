# Give each lockup latch's nets names of their own
# Databases stitched before the stitch script named these nets apart carry a net and an
# instance both called scan_lockup_N, which no Verilog reader accepts. New runs need no
# change here, and the script then only copies the database.
read_db $::env(FINAL_IN)

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^scan_lockup_(tie_)?([0-9]+)$} $name -> tie chain]} {
    continue
  }
  if {$tie ne ""} {
    $net rename "scan_lockup_tie_net_$chain"
  } else {
    $net rename "scan_lockup_q_$chain"
  }
  incr renamed
}
puts "FINAL_NAMES renamed $renamed nets"

write_db $::env(FINAL_OUT)
