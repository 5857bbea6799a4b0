source $::env(SCRIPTS_DIR)/util.tcl

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CONGESTION_DB)
set stem $::env(REPORTS_DIR)/$::env(CONGESTION_NAME)

# ROUTING LAYERS AND ADJUSTMENTS
# The same as the flow's global route stage.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
} else {
  source $::env(FASTROUTE_TCL)
}
# A higher adjustment on every layer, to rank the places that come next
if {[info exists ::env(CONGESTION_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(CONGESTION_ADJUSTMENT)
}

# TRIAL ROUTE
# Nothing is saved. Few negotiation rounds show where the route has to work.
# Nets above CONGESTION_SKIP_FANOUT pins are left out when it is set: before
# the tree the clock is one net of 18,268 pins, which took most of the half
# hour of a full trial at placement and is routed as small leaf nets later.
set options [list -allow_congestion -verbose -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $stem.rpt]
if {[info exists ::env(CONGESTION_SKIP_FANOUT)]} {
  lappend options -skip_large_fanout_nets $::env(CONGESTION_SKIP_FANOUT)
}
global_route {*}$options
