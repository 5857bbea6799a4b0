# LEGALIZED GLOBAL PLACEMENT
# Global placement leaves cells overlapping each other, the macros' halos
# and the keep-out's edge, so the top's CI checks read the same placement
# after detailed placement, which puts every cell on a legal site outside
# the placement blockages. No repair runs here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/3_5_ci_dp.odb
