source $::env(SCRIPTS_DIR)/util.tcl

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)

# SWAPS
# Cells of one footprint and pins, so no wire changes.
source $::env(ECO_SWAPS)
write_db $::env(ECO_OUT)
