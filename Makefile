FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
BUILD := build/flow
STAGE := flow/stage.sh

# The platform sets DONT_USE_CELLS itself, so only make's command line can
# change it. DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an
# asynchronous reset.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD)/$(1) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamp = $(BUILD)/$(1)/stamps/$(2)
rtl = $(filter-out VERILOG_FILES:,$(shell $(call orfs,$(1)) print-VERILOG_FILES))
run_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# Synthesis swaps in the scan flops; stitching starts at global placement.
SYNTH_SCAN_SCRIPTS := flow/scripts/scan_lib.tcl flow/scripts/scan_replace.tcl
SCAN_SCRIPTS := $(SYNTH_SCAN_SCRIPTS) flow/scripts/scan_stitch.tcl
PLACE_SCRIPTS := flow/scripts/place_repair.tcl flow/scripts/report_place.tcl flow/scripts/report_route.tcl flow/scripts/save_layout.tcl
PORT_CONFIG := flow/common.mk flow/scripts/icg_liberty.py flow/rsync_port/config.mk flow/rsync_port/flow.sdc
TOP_CONFIG := flow/common.mk flow/scripts/icg_liberty.py flow/rsync/config.mk flow/rsync/flow.sdc
PORT_VIEWS := $(BUILD)/rsync_port/views

.PHONY: all liberty synth-port floorplan-port gplace-port place-port views-port \
        cts-port grt-port route-port eco-port final-port route-top eco-top patch-top boundary-top final-top views-final-port port-mac-latency check-clocks-port check-vt-port check-vt-top \
        top-views synth-top floorplan-top gplace-top place-top cts-top grt-top check-clocks-top \
        ci ci-bench-port ci-bench-top ci-layout ci-flow ci-flow-top check-floorplan check-xcheck model bench signoff clean-flow

all: place-top

# RUN-TIME FLOP LIBRARIES
# The timing sessions read copies whose clock gates pass the clock in every
# mode (flow/common.mk); written in a second, so on every run.
liberty:
	python3 flow/scripts/icg_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM build/liberty

# PARTITION
synth-port: liberty
	$(STAGE) -s $(call stamp,rsync_port,synth) -k SYNTHESIS \
	  -i "$(call rtl,rsync_port) $(PORT_CONFIG) constraints/rsync_port.sdc constraints/rsync_port_rate100.sdc $(SYNTH_SCAN_SCRIPTS)" \
	  -o $(call results,rsync_port)/1_synth.odb \
	  -- "$(call orfs,rsync_port) clean_synth do-yosys-canonicalize do-yosys do-1_synth"

floorplan-port: synth-port
	$(STAGE) -s $(call stamp,rsync_port,floorplan) -k "TIMING CORNERS,FLOORPLAN" \
	  -i "$(call stamp,rsync_port,synth) $(PORT_CONFIG) flow/scripts/pin_lib.tcl flow/scripts/port_floorplan.tcl flow/scripts/port_pdn.tcl" \
	  -o $(call results,rsync_port)/2_floorplan.odb \
	  -- "$(call orfs,rsync_port) clean_floorplan do-floorplan"

gplace-port: floorplan-port
	$(STAGE) -s $(call stamp,rsync_port,gplace) -k "TIMING CORNERS,PLACEMENT" \
	  -i "$(call stamp,rsync_port,floorplan) $(PORT_CONFIG) $(SCAN_SCRIPTS) flow/scripts/port_place.tcl" \
	  -o $(call results,rsync_port)/3_3_place_gp.odb \
	  -- "$(call orfs,rsync_port) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"

place-port: gplace-port
	$(STAGE) -s $(call stamp,rsync_port,place) -k "TIMING CORNERS,PLACEMENT,DETAILED PLACEMENT" \
	  -i "$(call stamp,rsync_port,gplace) $(PORT_CONFIG) $(PLACE_SCRIPTS) constraints/rsync_port_rate50.sdc" \
	  -o $(call results,rsync_port)/3_place.odb \
	  -- "$(call orfs,rsync_port) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	      $(call run_script,rsync_port,flow/scripts/report_place.tcl,report_place_rate100) REPORT_MODE=rate100 && \
	      $(call run_script,rsync_port,flow/scripts/report_place.tcl,report_place_rate50) REPORT_MODE=rate50 && \
	      $(call run_script,rsync_port,flow/scripts/report_route.tcl,report_route) && \
	      QT_QPA_PLATFORM=offscreen $(call run_script,rsync_port,flow/scripts/save_layout.tcl,save_layout) IMAGE_DB=3_place.odb IMAGE_NAME=place"

# The top reads the placed partition through its abstract: one LEF, and one
# Liberty view a corner, each written in a session of its own.
views-port: place-port
	$(STAGE) -s $(call stamp,rsync_port,views) -k "TIMING CORNERS" \
	  -i "$(call stamp,rsync_port,place) $(PORT_CONFIG) flow/scripts/write_views.tcl" \
	  -o $(PORT_VIEWS)/rsync_port.lef -o $(PORT_VIEWS)/rsync_port_slow.lib \
	  -o $(PORT_VIEWS)/rsync_port_fast.lib -o $(PORT_VIEWS)/rsync_port_typical.lib \
	  -- "mkdir -p $(PORT_VIEWS) && \
	      $(call run_script,rsync_port,flow/scripts/write_views.tcl,views_slow) VIEW_CORNER=slow VIEW_DIR=$(CURDIR)/$(PORT_VIEWS) && \
	      $(call run_script,rsync_port,flow/scripts/write_views.tcl,views_fast) VIEW_CORNER=fast VIEW_DIR=$(CURDIR)/$(PORT_VIEWS) && \
	      $(call run_script,rsync_port,flow/scripts/write_views.tcl,views_typical) VIEW_CORNER=typical VIEW_DIR=$(CURDIR)/$(PORT_VIEWS)"

# The tree, routing and the final views of the partition. The views of the
# routed partition go to their own folder, so that a top run reading the
# placed abstract is never disturbed.
PORT_FINAL_VIEWS := $(BUILD)/rsync_port/views_final
PORT_ROUTE_CONFIG := $(PORT_CONFIG) constraints/rsync_port_rate50.sdc constraints/rsync_port_shift.sdc
PORT_CLOCK_TARGETS := clk_mac100@u_clkmux.u_mux.u_root/Y:350:80 clk_mac50@u_clkmux.u_mux.u_root/Y:350:80 \
  scan_clk@u_clkmux.u_mux.u_root/Y:350:80 clk_core@clk_core:700:100 clk_core_div2@clk_core:700:100 scan_clk@clk_core:700:100

# Hold is repaired again after the tree stage, in rate100 and then in
# shift, each in a session that reads that mode's constraints alone; shift
# at one corner a session, since its port budgets count from the register
# nearest the mean arrival at every loaded corner (flow/scripts/read_corner.tcl). A
# rate50 session is left out: its hold cells on the core ports took 150 ps
# of rate100 setup, since rate50 repairs against its own longer period.
cts-port: place-port
	$(STAGE) -s $(call stamp,rsync_port,cts) -k "TIMING CORNERS,CLOCK TREE" \
	  -i "$(call stamp,rsync_port,place) $(PORT_CONFIG) $(SCAN_SCRIPTS) flow/scripts/port_cts_pre.tcl flow/scripts/port_cts_post.tcl flow/scripts/mode_hold.tcl flow/scripts/read_corner.tcl flow/rsync_port/shift_hold.tcl constraints/rsync_port_shift.sdc" \
	  -o $(call results,rsync_port)/4_cts.odb \
	  -- "$(call orfs,rsync_port) clean_cts do-cts && \
	      $(call run_script,rsync_port,flow/scripts/mode_hold.tcl,4_2_hold_rate100) HOLD_DB=4_cts.odb HOLD_MODE=rate100 && \
	      $(call run_script,rsync_port,flow/scripts/mode_hold.tcl,4_3_hold_shift_slow) HOLD_DB=4_cts.odb HOLD_MODE=shift TIMING_CORNER=slow && \
	      $(call run_script,rsync_port,flow/scripts/mode_hold.tcl,4_4_hold_shift_fast) HOLD_DB=4_cts.odb HOLD_MODE=shift TIMING_CORNER=fast"

# Global routing stops on overflow or on setup slack below GRT_SETUP_FLOOR,
# before any detailed routing.
grt-port: cts-port
	$(STAGE) -s $(call stamp,rsync_port,grt) -k "TIMING CORNERS,CLOCK TREE,ROUTING" \
	  -i "$(call stamp,rsync_port,cts) $(PORT_CONFIG) flow/scripts/port_grt_post.tcl" \
	  -o $(call results,rsync_port)/5_1_grt.odb \
	  -- "$(call orfs,rsync_port) clean_route do-5_1_grt"

route-port: grt-port
	$(STAGE) -s $(call stamp,rsync_port,route) -k "TIMING CORNERS,CLOCK TREE,ROUTING" \
	  -i "$(call stamp,rsync_port,grt) $(PORT_CONFIG)" \
	  -o $(call results,rsync_port)/5_route.odb \
	  -- "$(call orfs,rsync_port) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# The last hold and slew misses of the routed partition are repaired on
# the routed database, with the rate100 constraints and then with the shift
# constraints at the slow and at the fast corner, each from extracted
# parasitics in a session of its own, and the last session routes the block
# again. The result goes on in a flow
# variant of its own, so that the routed database stays as routing left it.
PORT_ECO := $(BUILD)/rsync_port/results/asap7/rsync_port/eco
PORT_FINAL := $(BUILD)/rsync_port/results/asap7/rsync_port/final

eco-port: route-port
	$(STAGE) -s $(call stamp,rsync_port,eco) -k "TIMING CORNERS,CLOCK TREE,ROUTING" \
	  -i "$(call stamp,rsync_port,route) $(PORT_ROUTE_CONFIG) flow/scripts/eco_repair.tcl flow/scripts/read_corner.tcl flow/rsync_port/shift_hold.tcl" \
	  -o $(PORT_ECO)/5_route.odb -o $(PORT_ECO)/5_route.sdc \
	  -- "mkdir -p $(PORT_ECO) $(BUILD)/rsync_port/logs/asap7/rsync_port/eco $(BUILD)/rsync_port/reports/asap7/rsync_port/eco $(BUILD)/rsync_port/objects/asap7/rsync_port/eco && \
	      $(call run_script,rsync_port,flow/scripts/eco_repair.tcl,eco_rate100) FLOW_VARIANT=eco ECO_MODE=rate100 ECO_ROUTE=0 \
	        ECO_IN=$(CURDIR)/$(call results,rsync_port)/5_route.odb ECO_OUT=$(CURDIR)/$(PORT_ECO)/5_4_eco_rate100.odb && \
	      $(call run_script,rsync_port,flow/scripts/eco_repair.tcl,eco_shift_slow) FLOW_VARIANT=eco ECO_MODE=shift ECO_ROUTE=0 TIMING_CORNER=slow \
	        ECO_IN=$(CURDIR)/$(PORT_ECO)/5_4_eco_rate100.odb ECO_OUT=$(CURDIR)/$(PORT_ECO)/5_4_eco_shift_slow.odb && \
	      $(call run_script,rsync_port,flow/scripts/eco_repair.tcl,eco_shift_fast) FLOW_VARIANT=eco ECO_MODE=shift ECO_ROUTE=1 TIMING_CORNER=fast \
	        ECO_IN=$(CURDIR)/$(PORT_ECO)/5_4_eco_shift_slow.odb ECO_OUT=$(CURDIR)/$(PORT_ECO)/5_route.odb && \
	      cp $(call results,rsync_port)/5_route.sdc $(PORT_ECO)/5_route.sdc"

# The final stage first splits the nets of buffers with many loads whose
# slew came near the limit in the routing session (the top's split step,
# flow/scripts/top_eco.tcl, with the touched nets routed again: on run P15
# a BUFx10 drove 125 loads at up to 339.5 ps at SS after the ECO's
# reroute, against 320 ps). It then takes cells on the last short hold paths from SLVT
# or LVT to RVT, which needs no new wires, then fills, reports and streams
# the GDS in a flow variant of its own.
final-port: eco-port
	$(STAGE) -s $(call stamp,rsync_port,final) -k "TIMING CORNERS,CLOCK TREE,ROUTING,ECO" \
	  -i "$(call stamp,rsync_port,eco) $(PORT_ROUTE_CONFIG) flow/scripts/top_eco.tcl flow/scripts/read_corner.tcl flow/scripts/eco_vt.tcl flow/scripts/eco_vt_apply.tcl flow/scripts/port_report.tcl flow/scripts/save_layout.tcl" \
	  -o $(PORT_FINAL)/6_final.odb -o $(PORT_FINAL)/6_final.gds \
	  -- "mkdir -p $(PORT_FINAL) $(BUILD)/rsync_port/logs/asap7/rsync_port/final $(BUILD)/rsync_port/reports/asap7/rsync_port/final $(BUILD)/rsync_port/objects/asap7/rsync_port/final && \
	      $(call run_script,rsync_port,flow/scripts/top_eco.tcl,eco_split) FLOW_VARIANT=final ECO_MODE=rate100 ECO_STEPS='incremental split patch_route' \
	        ECO_IN=$(CURDIR)/$(PORT_ECO)/5_route.odb ECO_OUT=$(CURDIR)/$(PORT_FINAL)/5_4_split.odb && \
	      $(call run_script,rsync_port,flow/scripts/eco_vt.tcl,eco_vt_rate100) FLOW_VARIANT=final ECO_MODE=rate100 \
	        ECO_IN=$(CURDIR)/$(PORT_FINAL)/5_4_split.odb ECO_SWAPS=$(CURDIR)/$(PORT_FINAL)/eco_vt_swaps.tcl && \
	      $(call run_script,rsync_port,flow/scripts/eco_vt_apply.tcl,eco_vt_apply) FLOW_VARIANT=final \
	        ECO_IN=$(CURDIR)/$(PORT_FINAL)/5_4_split.odb ECO_SWAPS=$(CURDIR)/$(PORT_FINAL)/eco_vt_swaps.tcl ECO_OUT=$(CURDIR)/$(PORT_FINAL)/5_route.odb && \
	      cp $(PORT_ECO)/5_route.sdc $(PORT_FINAL)/5_route.sdc && \
	      QT_QPA_PLATFORM=offscreen $(call orfs,rsync_port) FLOW_VARIANT=final do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	      $(call run_script,rsync_port,flow/scripts/port_report.tcl,report_final_rate100) FLOW_VARIANT=final REPORT_DB=6_final.odb REPORT_MODE=rate100 && \
	      $(call run_script,rsync_port,flow/scripts/port_report.tcl,report_final_rate50) FLOW_VARIANT=final REPORT_DB=6_final.odb REPORT_MODE=rate50 && \
	      $(call run_script,rsync_port,flow/scripts/port_report.tcl,report_final_shift) FLOW_VARIANT=final REPORT_DB=6_final.odb REPORT_MODE=shift && \
	      QT_QPA_PLATFORM=offscreen $(call run_script,rsync_port,flow/scripts/save_layout.tcl,save_layout_final) FLOW_VARIANT=final IMAGE_DB=6_final.odb IMAGE_NAME=routed"

# Hand-off views of the routed partition: LEF, one Liberty view a corner,
# netlist, SPEF, SDC and GDS.
views-final-port: final-port
	$(STAGE) -s $(call stamp,rsync_port,views_final) -k "TIMING CORNERS" \
	  -i "$(call stamp,rsync_port,final) $(PORT_CONFIG) flow/scripts/port_views.tcl" \
	  -o $(PORT_FINAL_VIEWS)/rsync_port.lef -o $(PORT_FINAL_VIEWS)/rsync_port_slow.lib \
	  -o $(PORT_FINAL_VIEWS)/rsync_port_fast.lib -o $(PORT_FINAL_VIEWS)/rsync_port_typical.lib \
	  -o $(PORT_FINAL_VIEWS)/rsync_port.v -o $(PORT_FINAL_VIEWS)/rsync_port.spef -o $(PORT_FINAL_VIEWS)/rsync_port.gds \
	  -- "mkdir -p $(PORT_FINAL_VIEWS) && \
	      $(call run_script,rsync_port,flow/scripts/port_views.tcl,views_final_slow) FLOW_VARIANT=final VIEW_CORNER=slow VIEW_DIR=$(CURDIR)/$(PORT_FINAL_VIEWS) && \
	      $(call run_script,rsync_port,flow/scripts/port_views.tcl,views_final_fast) FLOW_VARIANT=final VIEW_CORNER=fast VIEW_DIR=$(CURDIR)/$(PORT_FINAL_VIEWS) && \
	      $(call run_script,rsync_port,flow/scripts/port_views.tcl,views_final_typical) FLOW_VARIANT=final VIEW_CORNER=typical VIEW_DIR=$(CURDIR)/$(PORT_FINAL_VIEWS)"

# MAC clock latency of the routed partition after its clock pins, for the
# top's MAC budgets, from the hand-off views' parasitics. It is committed
# with the constraints.
port-mac-latency: views-final-port
	openroad -exit -no_init -threads 1 -no_splash scripts/port_mac_latency.tcl

# Insertion and skew of every clock domain in every mode, and the SLVT share,
# on the routed partition.
check-clocks-port: final-port
	$(call run_script,rsync_port,scripts/clock_report.tcl,clock_report_final) FLOW_VARIANT=final CLOCK_DB=6_final.odb CLOCK_TARGETS='$(PORT_CLOCK_TARGETS)'

check-vt-port: final-port
	$(call run_script,rsync_port,scripts/vt_share.tcl,vt_share_final) FLOW_VARIANT=final VT_DB=6_final.odb VT_SHARE_MAX=28

check-vt-top: final-top
	$(call run_script,rsync,scripts/vt_share.tcl,vt_share_final) FLOW_VARIANT=final VT_DB=6_final.odb VT_SHARE_MAX=28

# TOP
# The top reads the routed partition's views (TOP_VIEWS = views_final); CI
# reads the placed partition's (views).
TOP_VIEWS ?= views_final
export TOP_VIEWS

top-views:
	$(MAKE) --no-print-directory $(if $(filter views,$(TOP_VIEWS)),views-port,views-final-port)

synth-top: liberty top-views
	$(STAGE) -s $(call stamp,rsync,synth) -k SYNTHESIS \
	  -i "$(call rtl,rsync) $(TOP_CONFIG) flow/scripts/synth_names.tcl constraints/rsync.sdc constraints/rsync_port_mac_latency.tcl constraints/rsync_rate100.sdc $(SYNTH_SCAN_SCRIPTS) $(call stamp,rsync_port,$(TOP_VIEWS))" \
	  -o $(call results,rsync)/1_synth.odb \
	  -- "$(call orfs,rsync) clean_synth do-yosys-canonicalize do-yosys do-1_synth"

floorplan-top: synth-top
	$(STAGE) -s $(call stamp,rsync,floorplan) -k "TIMING CORNERS,FLOORPLAN" \
	  -i "$(call stamp,rsync,synth) $(TOP_CONFIG) flow/scripts/pin_lib.tcl flow/scripts/top_lib.tcl flow/scripts/top_die.tcl flow/scripts/top_floorplan.tcl flow/scripts/top_macros.tcl flow/scripts/top_pins.tcl flow/scripts/top_clkgen.tcl flow/scripts/top_pdn.tcl" \
	  -o $(call results,rsync)/2_floorplan.odb \
	  -- "$(call orfs,rsync) clean_floorplan do-floorplan"

gplace-top: floorplan-top
	$(STAGE) -s $(call stamp,rsync,gplace) -k "TIMING CORNERS,PLACEMENT" \
	  -i "$(call stamp,rsync,floorplan) $(TOP_CONFIG) $(SCAN_SCRIPTS) flow/scripts/top_lib.tcl flow/scripts/top_place.tcl" \
	  -o $(call results,rsync)/3_3_place_gp.odb \
	  -- "$(call orfs,rsync) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"

place-top: gplace-top
	$(STAGE) -s $(call stamp,rsync,place) -k "TIMING CORNERS,PLACEMENT,DETAILED PLACEMENT" \
	  -i "$(call stamp,rsync,gplace) $(TOP_CONFIG) $(PLACE_SCRIPTS) flow/scripts/top_congestion.tcl constraints/rsync_rate50.sdc" \
	  -o $(call results,rsync)/3_place.odb \
	  -- "$(call orfs,rsync) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	      $(call run_script,rsync,flow/scripts/report_place.tcl,report_place_rate100) REPORT_MODE=rate100 && \
	      $(call run_script,rsync,flow/scripts/report_place.tcl,report_place_rate50) REPORT_MODE=rate50 && \
	      $(call run_script,rsync,flow/scripts/top_congestion.tcl,report_route) CONGESTION_DB=3_place.odb \
	        CONGESTION_NAME=place_congestion CONGESTION_ITERATIONS=50 CONGESTION_SKIP_FANOUT=1000 && \
	      QT_QPA_PLATFORM=offscreen $(call run_script,rsync,flow/scripts/save_layout.tcl,save_layout) IMAGE_DB=3_place.odb IMAGE_NAME=place"

# The core clock's trunk, the trees below its taps, the clock generator's
# lines and the repair after them, on the placed top. Hold is then repaired
# again in a session a mode, with the mode's constraints alone, and in
# rate50 and shift a session a corner, since with both corners loaded a
# divided clock and the port budgets' reference registers take the slow
# corner's latency. The shift sessions leave the source inputs alone
# (constraints/rsync_shift_repair.sdc).
TOP_CTS_SCRIPTS := flow/scripts/top_lib.tcl flow/scripts/top_trunk.tcl flow/scripts/top_clock_lines.tcl flow/scripts/top_cts_pre.tcl \
  flow/scripts/top_cts.tcl flow/scripts/mode_hold.tcl flow/scripts/read_corner.tcl constraints/rsync.sdc constraints/rsync_port_mac_latency.tcl constraints/rsync_rate100.sdc \
  constraints/rsync_rate50.sdc constraints/rsync_shift.sdc constraints/rsync_shift_repair.sdc
top_hold = $(call run_script,rsync,flow/scripts/mode_hold.tcl,4_2_hold_$(1)$(if $(2),_$(2))) HOLD_DB=4_cts.odb HOLD_MODE=$(1) $(if $(2),TIMING_CORNER=$(2))

cts-top: place-top
	$(STAGE) -s $(call stamp,rsync,cts) -k "TIMING CORNERS,CLOCK TREE" \
	  -i "$(call stamp,rsync,place) $(TOP_CONFIG) $(SCAN_SCRIPTS) $(TOP_CTS_SCRIPTS)" \
	  -o $(call results,rsync)/4_cts.odb \
	  -- "$(call orfs,rsync) clean_cts do-cts && \
	      $(call top_hold,rate100) && \
	      $(call top_hold,rate50,slow) && $(call top_hold,rate50,fast) && \
	      $(call top_hold,shift_repair,slow) && $(call top_hold,shift_repair,fast)"

# Global routing stops on overflow or on setup slack below GRT_SETUP_FLOOR,
# before any detailed routing.
grt-top: cts-top
	$(STAGE) -s $(call stamp,rsync,grt) -k "TIMING CORNERS,CLOCK TREE,ROUTING" \
	  -i "$(call stamp,rsync,cts) $(TOP_CONFIG) flow/scripts/top_grt_post.tcl" \
	  -o $(call results,rsync)/5_1_grt.odb \
	  -- "$(call orfs,rsync) clean_route do-5_1_grt"

# Detailed routing of the top, from the global route.
route-top: grt-top
	$(STAGE) -s $(call stamp,rsync,route) -k "TIMING CORNERS,CLOCK TREE,ROUTING" \
	  -i "$(call stamp,rsync,grt) $(TOP_CONFIG)" \
	  -o $(call results,rsync)/5_route.odb \
	  -- "$(call orfs,rsync) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# The routed top is repaired on its own extracted wires
# (flow/scripts/top_eco.tcl): the hclk port's buffer, the clock generator's
# lines set from all three corners and clock leaves split at TT, slew at SS
# and TT, then hold, and a full reroute. Hold in rate100 is repaired with
# both corners loaded, so that no hold cell takes setup at SS: in run T11
# the FF session alone put an HB4 on src_tuser[2] and the rate50 sessions
# two on the reset release, 185 and 90 ps over setup at SS in rate100.
# rate50 then needs no session of its own (+3.1 ps at FF and +4.9 ps at TT
# after the line refit, on the flow's extraction, which reads the clocks as
# sign-off does). Shift is repaired at FF alone, on paths that rate100
# either times as crossings or disables, and leaves the source inputs alone
# (constraints/rsync_shift_repair.sdc), as the tree stage does.
# Setup after that is mended by threshold voltage alone, since SLVT cells
# share the footprint and pins of their RVT and LVT twins and no wire
# changes. The swaps are chosen on extracted parasitics in rate100, which
# binds, and applied to the repaired database in a session of their own.
TOP_FINAL := $(BUILD)/rsync/results/asap7/rsync/final
TOP_FINAL_DIRS := $(BUILD)/rsync/logs/asap7/rsync/final $(BUILD)/rsync/reports/asap7/rsync/final $(BUILD)/rsync/objects/asap7/rsync/final
# Sign-off read setup 9.5 ps worse than the flow's extraction on the routed
# top of run T10 (-12.8 against -3.3 ps), so the swaps aim 20 ps over.
TOP_ECO_SETUP_KEEP := 20
top_eco = $(call run_script,rsync,flow/scripts/top_eco.tcl,$(basename $(5))_$(1)_$(2)) FLOW_VARIANT=final ECO_MODE=$(1) TIMING_CORNER=$(2) \
  ECO_STEPS='$(3)' ECO_IN=$(CURDIR)/$(4) ECO_OUT=$(CURDIR)/$(TOP_FINAL)/$(5) ECO_LINES_DIR=$(CURDIR)/$(TOP_FINAL)/$(if $(7),$(7),lines) $(6)

eco-top: route-top
	$(STAGE) -s $(call stamp,rsync,eco) -k "TIMING CORNERS,CLOCK TREE,ROUTING,ECO" \
	  -i "$(call stamp,rsync,route) $(TOP_CONFIG) flow/scripts/top_eco.tcl flow/scripts/read_corner.tcl flow/scripts/eco_setup_vt.tcl flow/scripts/eco_vt_apply.tcl \
	      constraints/rsync.sdc constraints/rsync_port_mac_latency.tcl constraints/rsync_rate100.sdc constraints/rsync_rate50.sdc constraints/rsync_shift.sdc constraints/rsync_shift_repair.sdc" \
	  -o $(TOP_FINAL)/5_4_eco_vt.odb -o $(TOP_FINAL)/5_4_eco_vt.sdc \
	  -- "mkdir -p $(TOP_FINAL) $(TOP_FINAL_DIRS) && rm -rf $(TOP_FINAL)/lines && \
	      $(call top_eco,rate100,slow,ports measure design,$(call results,rsync)/5_route.odb,5_4_eco_1.odb) && \
	      $(call top_eco,rate100,fast,measure,$(TOP_FINAL)/5_4_eco_1.odb,5_4_eco_2.odb) && \
	      $(call top_eco,rate100,typical,measure lines leaves design,$(TOP_FINAL)/5_4_eco_2.odb,5_4_eco_3.odb) && \
	      $(call top_eco,rate100,,hold,$(TOP_FINAL)/5_4_eco_3.odb,5_4_eco_4.odb) && \
	      $(call top_eco,shift,fast,hold route,$(TOP_FINAL)/5_4_eco_4.odb,5_4_eco.odb,ECO_SDC=rsync_shift_repair.sdc) && \
	      $(call run_script,rsync,flow/scripts/eco_setup_vt.tcl,eco_setup_vt) FLOW_VARIANT=final ECO_MODE=rate100 \
	        ECO_SETUP_KEEP=$(TOP_ECO_SETUP_KEEP) ECO_IN=$(CURDIR)/$(TOP_FINAL)/5_4_eco.odb ECO_SWAPS=$(CURDIR)/$(TOP_FINAL)/eco_setup_swaps.tcl && \
	      $(call run_script,rsync,flow/scripts/eco_vt_apply.tcl,eco_vt_apply) FLOW_VARIANT=final \
	        ECO_IN=$(CURDIR)/$(TOP_FINAL)/5_4_eco.odb ECO_SWAPS=$(CURDIR)/$(TOP_FINAL)/eco_setup_swaps.tcl ECO_OUT=$(CURDIR)/$(TOP_FINAL)/5_4_eco_vt.odb && \
	      cp $(call results,rsync)/5_route.sdc $(TOP_FINAL)/5_4_eco_vt.sdc"

# The last misses of the rerouted top are patched on its routed database,
# with every wire that the patch does not touch kept (flow/scripts/top_eco.tcl,
# steps list to patch_route). Hold in rate50 and shift is listed at FF in a
# session of each mode alone. The patch session then loads rate100 at both
# corners: repair of slews at SS, setup at each endpoint under
# PATCH_SETUP_KEEP (the capturing flop's SLVT twin, then delay cells on its
# clock pin), delay cells at the listed hold pins within rate100 setup,
# rate100 hold, and incremental routing of the touched nets. A second
# session repairs slews, setup and hold again on the rerouted wires and
# routes once more, since on run T12 a few slews went over 320 ps only on
# the rerouted wires. On run T11 the
# worst setup path ran between counters on two core-tree taps 88 ps apart,
# and the reset release into u_port3 missed rate50 hold at FF by 11.2 ps with
# 314 ps of rate100 setup to spare.
PATCH_DIR := $(TOP_FINAL)/patch
top_patch_list = $(call top_eco,$(1),fast,list,$(TOP_FINAL)/5_4_eco_vt.odb,5_5_patch_list.odb,PATCH_DIR=$(CURDIR)/$(PATCH_DIR) $(2))

patch-top: eco-top
	$(STAGE) -s $(call stamp,rsync,patch) -k "TIMING CORNERS,CLOCK TREE,ROUTING,ECO" \
	  -i "$(call stamp,rsync,eco) $(TOP_CONFIG) flow/scripts/top_eco.tcl flow/scripts/read_corner.tcl \
	      constraints/rsync.sdc constraints/rsync_port_mac_latency.tcl constraints/rsync_rate100.sdc constraints/rsync_rate50.sdc constraints/rsync_shift_repair.sdc" \
	  -o $(TOP_FINAL)/5_5_patched.odb -o $(TOP_FINAL)/5_5_patched.sdc \
	  -- "rm -rf $(PATCH_DIR) && \
	      $(call top_patch_list,rate50) && \
	      $(call top_patch_list,shift,ECO_SDC=rsync_shift_repair.sdc) && \
	      $(call top_eco,rate100,,incremental design setup pins hold patch_route,$(TOP_FINAL)/5_4_eco_vt.odb,5_5_patch.odb,PATCH_DIR=$(CURDIR)/$(PATCH_DIR)) && \
	      $(call top_eco,rate100,,incremental design setup hold patch_route,$(TOP_FINAL)/5_5_patch.odb,5_5_patched.odb) && \
	      cp $(TOP_FINAL)/5_4_eco_vt.sdc $(TOP_FINAL)/5_5_patched.sdc"

# The boundary stage brings the patched top to the partitions' hand-off
# views with their wires (up to run P11 the views were written without
# them: 69 ps of clock-to-output at SS and 12 ps at FF left out) and to MAC
# budgets counted from the partition registers' mean arrival (a virtual MAC
# clock per port, constraints/rsync.sdc), on the same routed database:
# each session first takes out the hold cells that the earlier budgets put
# on the MAC inputs (1,724 on run T13). Sessions of one mode at FF list
# hold, rate100 among them: a two-corner session gives a virtual clock one
# latency, the slow corner's late one, so its own hold repair put 1,765
# buffers on MAC outputs that one-corner timing does not ask for (run T14).
# The scan line to the partitions' scan_clk pins is first measured at each
# corner and refitted to the partitions' clk_core pins' arrival in shift;
# the first lists and the first session refit it the same way, from the
# same measurements, before they list or repair.
# A rate100 session at both corners then repairs slews (with each driver of
# a load within PATCH_SLEW_MARGIN of the limit one drive strength up, where
# that gains PATCH_DRIVER_GAIN), setup and the listed pins, and routes the
# touched nets; on the rerouted wires the modes are listed again and a
# second session repeats the repairs and puts repeaters on the long
# branches to partition pins whose slew the first could not mend, with
# delay cells behind them where the chain costs hold. A third session
# splits the nets of buffers with many loads near the slew limit and chains
# one-load nets near it (run T16 left 23 pins over the limit at sign-off,
# on one 90-load net and one scan input's branch).
BOUNDARY_DIR := $(TOP_FINAL)/boundary
BOUNDARY_LINES := ECO_LINES=scan
# The third session splits high-fanout nets and chains one-load nets that
# lie within 20% of the slew limit, since every session's detailed routing
# routes every net again along the global routes, and a net that the
# session left alone can come out slower (run T16: place32051's net read
# 301.5 ps in the second session and 352.1 ps after its reroute). It lists
# no hold: its pins step mends only what its own chains cost.
BOUNDARY_THIRD := PATCH_ONE_LOAD_MARGIN=20
# A fourth session repeats the third on the third's wires, since its reroute
# can again leave a net slower than it was measured (run T17: net31946, 99
# loads, read 291.1 ps in the second session, was not over 256 ps before the
# third session's reroute, and came out at 347.0 ps, by the flow's own
# extraction as by sign-off's).
top_boundary_measure = $(call top_eco,rate100,$(1),measure,$(TOP_FINAL)/5_5_patched.odb,5_6_measure.odb,,boundary_lines)
top_boundary_list = $(call top_eco,$(1),fast,$(2),$(3),5_6_boundary_list$(4).odb,PATCH_DIR=$(CURDIR)/$(BOUNDARY_DIR)$(4) $(BOUNDARY_LINES) $(5),boundary_lines)
top_boundary_lists = $(call top_boundary_list,rate100,$(1),$(2),$(3)) && \
  $(call top_boundary_list,rate50,$(1),$(2),$(3)) && \
  $(call top_boundary_list,shift,$(1),$(2),$(3),ECO_SDC=rsync_shift_repair.sdc)

boundary-top: patch-top views-final-port
	$(STAGE) -s $(call stamp,rsync,boundary) -k "TIMING CORNERS,CLOCK TREE,ROUTING,ECO" \
	  -i "$(call stamp,rsync,patch) $(call stamp,rsync_port,views_final) $(TOP_CONFIG) flow/scripts/top_eco.tcl flow/scripts/read_corner.tcl \
	      constraints/rsync.sdc constraints/rsync_port_mac_latency.tcl constraints/rsync_rate100.sdc constraints/rsync_rate50.sdc constraints/rsync_shift_repair.sdc" \
	  -o $(TOP_FINAL)/5_route.odb -o $(TOP_FINAL)/5_route.sdc \
	  -- "rm -rf $(BOUNDARY_DIR) $(BOUNDARY_DIR)_second $(BOUNDARY_DIR)_third $(BOUNDARY_DIR)_fourth $(TOP_FINAL)/boundary_lines && \
	      $(call top_boundary_measure,slow) && $(call top_boundary_measure,typical) && $(call top_boundary_measure,fast) && \
	      $(call top_boundary_lists,unhold lines list,$(TOP_FINAL)/5_5_patched.odb,) && \
	      $(call top_eco,rate100,,incremental unhold lines design drivers setup pins patch_route,$(TOP_FINAL)/5_5_patched.odb,5_6_boundary.odb,PATCH_DIR=$(CURDIR)/$(BOUNDARY_DIR) $(BOUNDARY_LINES),boundary_lines) && \
	      $(call top_boundary_lists,list,$(TOP_FINAL)/5_6_boundary.odb,_second) && \
	      $(call top_eco,rate100,,incremental design drivers repeaters setup pins patch_route,$(TOP_FINAL)/5_6_boundary.odb,5_7_boundary.odb,PATCH_DIR=$(CURDIR)/$(BOUNDARY_DIR)_second) && \
	      $(call top_eco,rate100,,incremental split repeaters pins patch_route,$(TOP_FINAL)/5_7_boundary.odb,5_8_boundary.odb,PATCH_DIR=$(CURDIR)/$(BOUNDARY_DIR)_third $(BOUNDARY_THIRD)) && \
	      $(call top_eco,rate100,,incremental split repeaters pins patch_route,$(TOP_FINAL)/5_8_boundary.odb,5_route.odb,PATCH_DIR=$(CURDIR)/$(BOUNDARY_DIR)_fourth $(BOUNDARY_THIRD)) && \
	      cp $(TOP_FINAL)/5_5_patched.sdc $(TOP_FINAL)/5_route.sdc"

# Fill, the final database and the GDS of the top, with each partition's
# routed GDS merged in. The SRAMs have no GDS in the kit. The top's layout
# is made with the placed partition's abstract, which has the routed one's
# outline, pins and obstructions.
TOP_FINAL_VARS := ADDITIONAL_GDS=$(CURDIR)/$(PORT_FINAL_VIEWS)/rsync_port.gds GDS_ALLOW_EMPTY='fakeram.*' \
  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/top_final_pre.tcl

final-top: boundary-top views-final-port
	$(STAGE) -s $(call stamp,rsync,final) -k "TIMING CORNERS,CLOCK TREE,ROUTING" \
	  -i "$(call stamp,rsync,boundary) $(call stamp,rsync_port,views_final) $(TOP_CONFIG) flow/scripts/top_final_pre.tcl flow/scripts/save_layout.tcl" \
	  -o $(TOP_FINAL)/6_final.odb -o $(TOP_FINAL)/6_final.gds \
	  -- "QT_QPA_PLATFORM=offscreen $(call orfs,rsync) FLOW_VARIANT=final $(TOP_FINAL_VARS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	      QT_QPA_PLATFORM=offscreen $(call run_script,rsync,flow/scripts/save_layout.tcl,save_layout_final) FLOW_VARIANT=final IMAGE_DB=6_final.odb IMAGE_NAME=routed"

# Insertion and skew at the top in each mode. Insertion into the partitions
# adds the partition's own clk_core insertion, 226.4 ps at SS on P13's
# database with its wires read (make check-clocks-port).
PARTITION_CLOCK_LATENCY := 226

check-clocks-top: cts-top
	$(call run_script,rsync,scripts/clock_report_top.tcl,clock_rate100) CLOCK_DB=4_cts.odb CLOCK_MODE=rate100 PARTITION_CLOCK_LATENCY=$(PARTITION_CLOCK_LATENCY)
	$(call run_script,rsync,scripts/clock_report_top.tcl,clock_rate50) CLOCK_DB=4_cts.odb CLOCK_MODE=rate50 PARTITION_CLOCK_LATENCY=$(PARTITION_CLOCK_LATENCY)
	$(call run_script,rsync,scripts/clock_report_top.tcl,clock_shift) CLOCK_DB=4_cts.odb CLOCK_MODE=shift PARTITION_CLOCK_LATENCY=$(PARTITION_CLOCK_LATENCY)

# CHECKS
# The top through global placement for CI, in a flow variant of its own. Its
# global placement is routability-driven only, since the timing-driven one
# takes over an hour at the top; make place-top runs that one.
TOP_CI := $(BUILD)/rsync/results/asap7/rsync/ci

ci-flow-top: floorplan-top
	$(STAGE) -s $(call stamp,rsync,ci_gplace) -k "TIMING CORNERS,PLACEMENT" \
	  -i "$(call stamp,rsync,floorplan) $(TOP_CONFIG) $(SCAN_SCRIPTS) flow/scripts/top_lib.tcl flow/scripts/top_place.tcl flow/scripts/ci_legalize.tcl" \
	  -o $(TOP_CI)/3_5_ci_dp.odb \
	  -- "mkdir -p $(TOP_CI) && \
	      cp $(call results,rsync)/1_synth.odb $(call results,rsync)/2_floorplan.odb $(call results,rsync)/2_floorplan.sdc $(TOP_CI)/ && \
	      $(call orfs,rsync) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	      $(call run_script,rsync,flow/scripts/ci_legalize.tcl,ci_legalize) FLOW_VARIANT=ci"
	$(call run_script,rsync,flow/scripts/ci_checks.tcl,ci_checks) FLOW_VARIANT=ci CHECK_DB=3_5_ci_dp.odb

# The partition through global placement, held to its constraints and supply.
ci-flow: gplace-port
	$(call run_script,rsync_port,flow/scripts/ci_checks.tcl,ci_checks) CHECK_DB=3_3_place_gp.odb

check-floorplan: place-port place-top
	$(call run_script,rsync_port,scripts/check_floorplan.tcl,check_floorplan) CHECK_DB=3_place.odb
	$(call run_script,rsync,scripts/check_floorplan.tcl,check_floorplan) CHECK_DB=3_place.odb

# CI: the bench and coverage checks and the four-state check of both levels,
# the partition's unit benches,
# the partition through global placement with its flow, floorplan and early
# sign-off checks, and the top's early sign-off checks on its CI placement.
# The top's mutant check stays out (31 min on three threads). The three
# parts share no file, so they run side by side.
ci: export TOP_VIEWS = views
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-bench-port ci-bench-top ci-layout

ci-bench-port:
	signoff run signoff/rsync_port.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_port_bench
	tests/unit/run_port.sh

ci-bench-top:
	signoff run signoff/rsync.toml --only lock,design,bench,coverage --out build/signoff/ci_top_bench
	tests/xcheck/run.sh

ci-layout: ci-flow ci-flow-top
	$(call run_script,rsync_port,scripts/check_floorplan.tcl,check_floorplan_ci) CHECK_DB=3_3_place_gp.odb
	signoff run signoff/rsync_port.toml --early $(call results,rsync_port)/3_3_place_gp.odb
	$(call run_script,rsync,scripts/check_floorplan.tcl,check_floorplan_ci) FLOW_VARIANT=ci CHECK_DB=3_5_ci_dp.odb
	signoff run signoff/rsync.toml --early $(TOP_CI)/3_5_ci_dp.odb

include flow/checks.mk

# OTHER WORK
model:
	model/run.sh

bench:
	tests/bench/run.sh

# Both levels are built to GDS, the partition with its hand-off views, and
# signed off. Every own check then runs, whatever the verdicts, and the target
# fails when a sign-off run or any own check fails.
OWN_CHECKS := check-scan-port check-scan-faults check-scan-top check-flat-timing check-ir check-ir-faults \
  check-clocks-port check-clocks-top check-vt-port check-vt-top check-xcheck

check-xcheck:
	tests/xcheck/run.sh

signoff: final-port views-final-port final-top
	failed=""; \
	signoff run signoff/rsync_port.toml || failed="$$failed rsync_port"; \
	signoff run signoff/rsync.toml || failed="$$failed rsync"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

clean-flow:
	rm -rf $(BUILD)
