source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# supply pins of the buffers that placement added
global_connect
