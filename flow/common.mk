# DESIGN
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export PLATFORM = asap7

# SYNTHESIS
# Synthesis maps at the slow corner. LVT comes first so that flops and clock
# buffers are LVT; SLVT is left to the mapper and counted after placement.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

# Flops go to SDFH (posedge) and SDFL (negedge) scan twins on every clock root
# that the DFT muxes can drive.
export SCAN_LIB_TCL = $(FLOW_SCRIPTS)/scan_lib.tcl

# TIMING CORNERS
# The fakeram views are typical only, so both corners read the same file.
SRAM_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x34.lib)
SRAM_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x34.lef)
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held
# at 1, as scan_en and test_mode are in shift mode, so every timing session
# reads run-time copies of the flop libraries whose clock gates have no
# condition on the GCLK arc (flow/scripts/icg_liberty.py writes them to
# build/liberty before synthesis). Synthesis keeps the stock LIB_FILES.
ICG_LIB_DIR = $(PROJECT_DIR)/build/liberty
icg_libs = $(foreach file,$(1),$(if $(findstring _SEQ_,$(notdir $(file))),$(ICG_LIB_DIR)/$(notdir $(file)),$(file)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call icg_libs,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(call icg_libs,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_FAST_LIBS)
export TYPICAL_LIB_FILES = $(call icg_libs,$(TC_NLDM_LIB_FILES))

# FLOORPLAN
export CORE_MARGIN = 1.08
export TIE_SEPARATION = 2

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SKIP_REPORT_METRICS = 1
