include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# DESIGN
# The partition's RTL is left out: the four instances are the partition's
# abstract, whose Liberty view gives synthesis the port list. The top is
# built on the routed partition's views, so that its repairs see the
# partition's real clock-to-output and hold; CI, which has no routed
# partition, reads the placed one's (TOP_VIEWS = views).
export DESIGN_NAME = rsync
export DESIGN_NICKNAME = rsync
export VERILOG_FILES = $(filter-out %/rsync_port.sv $(PROJECT_DIR)/rtl/port_%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/rsync/flow.sdc
TOP_VIEWS ?= views_final
PORT_VIEWS = $(PROJECT_DIR)/build/flow/rsync_port/$(TOP_VIEWS)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PORT_VIEWS)/rsync_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PORT_VIEWS)/rsync_port_slow.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS) $(PORT_VIEWS)/rsync_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS) $(PORT_VIEWS)/rsync_port_fast.lib

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 833
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_names.tcl
export SCAN_CLOCK_PORTS = scan_clk

# FLOORPLAN
# The die follows from the partition row and the starting utilization, which
# counts the partitions and SRAMs over the core less the keep-out.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_die.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/top_clkgen.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
# The stock floorplan repairs setup before any cell has a place, which took
# over 20 minutes at the top without closing anything: only the mapper's
# buffers are removed there, and setup is repaired after placement.
export REMOVE_ABC_BUFFERS = 1
export TOP_UTILIZATION = 53
export PARTITION_MASTER = rsync_port
export PARTITION_CHANNEL = 10
export PARTITION_END_GAP = 6
# Twelve rows below the partitions, of which the macro halo leaves eight for
# about 300 port buffers of 0.27 um under each partition's 100 um.
export PARTITION_SOUTH_GAP = 3.24
export KEEPOUT_SIZE = 45
export CLKGEN_FENCE = 12 30
# The cell-link SRAMs are 8.9 um wide, less than the 10.8 um pitch of the M7
# straps. At 14 um from the core edge no strap crossed them and their grid was
# left floating; at 12.5 um the straps at 12.8 and 13.5 um cross them.
export SRAM_WEST_GAP = 12.5
export SRAM_CHANNEL = 12
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export SCAN_ASYNC_PORTS = rst_*
export SCAN_CHAINS = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place.tcl

# DETAILED PLACEMENT
# The placement optimizer moves cells out of their region, which leaves the
# clock generator's gates outside its fence, so it is not run at the top.
export ENABLE_DPO = 0
# Setup repair at placement takes the worst tenth of the violating endpoints
# only. At 116,000 cells each round of the full repair took about 14 s, and
# the tree's repair finds the rest with real clock latency.
export TNS_END_PERCENT = 10

# CLOCK TREE
# The core clock's trunk is a buffered H-tree of the project's own, from the
# clock generator to each partition's clk_core pin and to one tap for each
# group of the top's registers. The stock builder only builds the trees
# below the taps. Setup and hold are repaired in the hook, after the SDC is
# read again with the tree in place, and SDC_FILE is unset by then.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export TOP_SDC_FILE = $(PROJECT_DIR)/flow/rsync/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 8
# Detailed routing took 35 ps of setup from the global route's estimate in
# run T9, so the repairs of the tree and the global route aim 20 ps over.
export SETUP_SLACK_MARGIN = 20
# Clock buffers are SLVT, which shortens each stage by about a fifth for
# under 1,000 cells. The trunk is routed on M6 and M7 with the tree's other
# inner nets.
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TAP_BUFFER = BUFx16f_ASAP7_75t_SL
export DROP_BUFFER = BUFx24_ASAP7_75t_SL
export TRUNK_SEGMENT = 100
export TAP_ROWS = 4
export PARTITION_BAR_GAP = 3
export MIN_CLK_ROUTING_LAYER = M6
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_SL
export SRAM_HANG_DISTANCE = 100
# The clock generator's late registers hang on lines of their own, with
# delay cells that bring them 15 ps ahead of the source ports' registers.
export CLOCK_LINE_BUFFER = BUFx4f_ASAP7_75t_SL
export CLOCK_LINE_DELAY = BUFx2_ASAP7_75t_R
export CLOCK_LINE_LEAD = 15
# The partitions' scan_clk pins go no later than 40 ps ahead of the mean,
# which their MAC inputs need in shift, and aim CLOCK_SCAN_OFFSET ps ahead
# of their clk_core pins. A partition closes with both pins at one arrival;
# timed alone in shift (P13), its core-to-MAC registers keep 6.2 ps of hold
# at FF against a late scan_clk pin, and its MAC-to-core Gray pointer
# synchronizers about 40 ps against an early one (P15's tree stage: 39.8
# ps at FF). On the routed top of run T20 the early and late derates on the
# two branches added about 29 ps between them (flat timing read -40.8 ps of
# shift hold inside u_port1 with its scan_clk pin 22.2 ps late at FF). With
# the pins aimed 17 ps ahead (run T21), the four mac_tx_tready pins still
# missed shift hold by 4.0 to 9.2 ps at FF in the boundary stage's lists:
# the top counts their budget from its own registers' mean, and each ps
# that the scan_clk pin comes earlier gives them one at FF without costing
# rate100 setup, which leaves no room for a delay cell there. The pins
# therefore aim 32 ps ahead, for the pins that sign-off judges; this takes
# the Gray pointer synchronizers' margin against an early pin below the
# flat derates.
export CLOCK_SCAN_LEAD = 40
export CLOCK_SCAN_OFFSET = 32
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 50
export CTS_CLUSTER_DIAMETER = 60

# ROUTING
# Global routing stops on any overflow, since GLOBAL_ROUTE_ARGS has no
# -allow_congestion, and on setup slack below the placement margin of 5% of
# the core period.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_post.tcl
export GRT_SETUP_FLOOR = -42
# ECO
# The routed top's repair sessions (flow/scripts/top_eco.tcl) run one corner
# at a time; the typical one reads the SRAMs' views and the partition's
# typical view as well.
export TYPICAL_LIB_FILES = $(call icg_libs,$(TC_NLDM_LIB_FILES)) $(SRAM_LIBS) $(PORT_VIEWS)/rsync_port_typical.lib
export ECO_SLEW_MARGIN = 10
# The clock lines' fit spreads its error on both sides of the mean.
export ECO_LINE_LEAD = 0
export ECO_LINE_CELLS = 60
# The lines that the lines step refits; the boundary stage refits the scan
# line alone.
export ECO_LINES ?= phase scan late
# Sign-off holds clock pins to 60 ps at TT.
export ECO_CLOCK_SLEW = 50
# The patch stage (flow/scripts/top_eco.tcl, steps list to patch_route). The
# flow's extraction read setup within 0.1 ps of sign-off's on the routed top
# of run T11, so the patch keeps 5 ps of setup; hold keeps 4 ps, the margin
# by which flat timing can read a block's hold worse than alone.
export PATCH_SETUP_KEEP = 5
export PATCH_SLEW_MARGIN = 20
# A driver goes one strength up only for at least this much slew at its
# load, in ps.
export PATCH_DRIVER_GAIN = 10
# The libraries' slew limit on cell inputs (max_transition), in ps.
export PATCH_SLEW_LIMIT = 320
export PATCH_HOLD_MARGIN = 4
export PATCH_CLOCK_DELAY = BUFx2_ASAP7_75t_R
export PATCH_CLOCK_CELLS = 2
export PATCH_HOLD_MASTERS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PATCH_HOLD_CELLS = 3
# Where rate100 setup binds, up to eight SLVT buffers in place of the delay
# cells: less setup at SS for each ps of hold at FF.
export PATCH_HOLD_FALLBACK = BUFx2_ASAP7_75t_SL
export PATCH_HOLD_FALLBACK_CELLS = 8
# Repeaters on long branches to partition pins (boundary stage): one every
# 100 um of the line from the driver; a BUFx6f drives the partition pin's
# 0.8 fF and some 100 um of wire well within the limit.
export PATCH_REPEATER = BUFx6f_ASAP7_75t_R
export PATCH_REPEATER_SPACING = 100
# One-load nets get a chain over the limit itself, unless a session asks
# for a margin; buffers with 16 loads or more near the limit are split.
export PATCH_ONE_LOAD_MARGIN ?= 0
export PATCH_SPLIT_LOADS = 16
