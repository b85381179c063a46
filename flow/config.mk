# ORFS design settings for elaenia_aoi in IHP SG13G2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = elaenia_aoi
export DESIGN_NICKNAME = elaenia_aoi
export PLATFORM = ihp-sg13g2

# sources
# The flow reads the same file list as the sign-off, from design.json.
ELAENIA_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export VERILOG_FILES = $(ELAENIA_RTL)
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/flow.sdc
export ELAENIA_CONSTRAINTS = $(PROJECT_ROOT)/flow/constraints

# memories
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast

# synthesis
# Yosys maps at the slow corner. ABC_AREA selects the script that maps for delay on this kit. Neither of
# the flow's ABC scripts reads the period, so the margin toward 8.70 ns, the period the RTL is pipelined
# for, is kept by timing repair (SETUP_SLACK_MARGIN below), while the constraints stay at 9.091 ns.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8700
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# floorplan
# The outline, the pins, the macros and the scan flops are set by the project's hooks.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/floorplan_checks.tcl
export REMOVE_ABC_BUFFERS = 1
export FLOORPLAN_MACRO_HALO = 10
export FLOORPLAN_MIN_ROW = 20
# Release 1.2's core, in um, which sets the die with the margins of outline.tcl
export ELAENIA_CORE_SIZE = 2465.76 1530.90
# Ceiling of the cells' and macros' share of the core at the floorplan, which 1.2 filled to 48%
export CORE_UTILIZATION_MAX = 50
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 8
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_post.tcl
export SKIP_REPORT_METRICS = 1

# timing repair
# Repair aims 0.39 ns past the 9.091 ns constraints, at the 8.70 ns the RTL is pipelined for, so that
# the 115 MHz revision needs few changes. A hold margin of 0.03 ns was seen to vanish at sign-off.
export SETUP_SLACK_MARGIN = 0.39
# Pin swaps keep the function, but sign-off's rtl check then loses the partners of registers that
# synthesis merged (57 of them after eight swaps in one ECO), so repair makes none.
export SKIP_PIN_SWAP = 1
export HOLD_SLACK_MARGIN = 0.08
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

include $(dir $(DESIGN_CONFIG))backend.mk
