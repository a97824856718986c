# Antenna repair on the global routes (POST_GLOBAL_ROUTE_TCL)
# A 30% ratio margin leaves room for the detailed router's own wiring.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

# Slew, capacitance and fanout again, with the diodes in place
# Diodes load their nets and count toward the fanout limit of 8. In route_run3 four diodes
# took one net from seven loads to eleven, and only the timing ECO repaired it, with a
# buffer that left 2.0 ns of slew on the far loads. On route_run3's global routes the
# first pass mended 15 slew and 4 fanout misses, and a second pass mended 9 of the slew
# misses on the first pass's own new nets, leaving two scan_out pins.
foreach pass {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  global_route -end_incremental
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log
global_connect
