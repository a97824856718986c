# Antenna repair on the global routes (POST_GLOBAL_ROUTE_TCL)
# A 30% ratio margin leaves room for the detailed router's own wiring.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
