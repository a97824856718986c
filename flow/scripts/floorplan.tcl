# Floorplan of islay_wfc (FOOTPRINT_TCL): macro rows, keep-outs and pins
source $::env(ISLAY_FLOW_DIR)/scripts/macros.tcl
source $::env(ISLAY_FLOW_DIR)/scripts/pins.tcl
