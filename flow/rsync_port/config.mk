include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# DESIGN
export DESIGN_NAME = rsync_port
export DESIGN_NICKNAME = rsync_port
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,rsync_pkg.sv rsync_sync.sv rsync_clock_gate.sv rsync_clock_mux.sv rsync_port.sv) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/port_*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/rsync_port/flow.sdc

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 833
export SCAN_CLOCK_PORTS = clk_core scan_clk

# FLOORPLAN
# Core from the synthesized cell area at 58%, twice as wide as tall.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.5
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/port_floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/port_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export SCAN_ASYNC_PORTS = cfg_* rst_*
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_place.tcl

# CLOCK TREE
# Timing repair waits for POST_CTS_TCL, which reads the SDC again once the
# tree exists, so that the port budgets count from the registers' mean
# clock arrival. SDC_FILE is unset by then, hence a name of our own.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/port_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/port_cts_post.tcl
export PORT_SDC_FILE = $(PROJECT_DIR)/flow/rsync_port/flow.sdc
export HOLD_SLACK_MARGIN = 8
# The shift hold sessions give mac_tx_tready's short branches delay for a
# shift budget 60 ps (SS) and 45 ps (FF) earlier than this block's own. The
# routed top of run T20 launched it 98.0 and 59.8 ps earlier; the rest at FF
# is left to the top's scan line, which now brings the scan_clk pins 17 ps
# earlier (CLOCK_SCAN_OFFSET at the top), since a delay cell on these
# branches costs about 2.5 times at SS what it gives at FF, and the
# branches to the output registers keep about 105 ps more rate100 setup
# than the clock gate's enable (P13), which sets the pin's setup arc. The
# guard holds the nets of the paths within 10 ps of the pin's worst setup
# (flow/rsync_port/shift_hold.tcl). Values in ps.
export SHIFT_HOLD_TCL = $(PROJECT_DIR)/flow/rsync_port/shift_hold.tcl
export SHIFT_TREADY_EARLY = slow 60 fast 45
export SHIFT_TREADY_GUARD = 10
# Repair aims 10% under the 320 ps slew limit, since routed wires come out
# longer than the placement estimate (P8 had 37 to 44 pins over it).
export SLEW_MARGIN = 10

# ECO
# The final stage's split session (flow/scripts/top_eco.tcl, steps
# incremental split patch_route): a buffer with PATCH_SPLIT_LOADS loads or
# more and one load's slew within PATCH_SLEW_MARGIN percent of the
# PATCH_SLEW_LIMIT gets a twin for its far half; a split that leaves a load
# under PATCH_SETUP_KEEP of setup, or under PATCH_HOLD_MARGIN of hold where
# it had more, is taken back. As at the top, in ps.
export PATCH_SLEW_LIMIT = 320
export PATCH_SLEW_MARGIN = 20
export PATCH_SPLIT_LOADS = 16
export PATCH_SETUP_KEEP = 5
export PATCH_HOLD_MARGIN = 4

# ROUTING
# Global routing stops on any overflow, since GLOBAL_ROUTE_ARGS has no
# -allow_congestion, and POST_GLOBAL_ROUTE_TCL stops a run whose setup slack
# is far from met.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/port_grt_post.tcl
export GRT_SETUP_FLOOR = -30
