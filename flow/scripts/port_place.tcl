source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# SUPPLY OF NEW CELLS
# Timing-driven placement and the scan stitch (its port buffers) add cells
# without supply connections.
global_connect
