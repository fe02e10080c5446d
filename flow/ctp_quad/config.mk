export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ctp_quad
export DESIGN_NICKNAME = ctp_quad

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_SCRIPTS = $(PROJECT_DIR)/flow/scripts
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS = $(PROJECT_DIR)/build/sram_views

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/quad/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ctp_quad.sdc
export PROJECT_SDC = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# LIBRARIES AND CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_SCRIPTS)/synth.tcl
# The area script gave 12% more cells on this design and no better slack after placement.
export ABC_AREA ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 7500
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
# The width is the partition's share of the strip. The core height makes the scan netlist with its
# SRAMs (618,880 um2 at D = 4) fill 52% of the core: 225 rows of 3.78 um.
export DIE_AREA = 0 0 1420.32 873.18
export CORE_AREA = 10.08 11.34 1410.24 861.84
export UTILIZATION_TARGET = 52
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(PROJECT_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/scan_replace.tcl

# MACROS AND PINS
export MACRO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/quad_macros.tcl
export SRAM_ORIENTATIONS = MX R0                  # lower bank, upper bank: pins face each other
export SRAM_CHANNEL = 90.72                       # rows between the banks' pin edges
export SRAM_HALO = 7.56 3.78 5.04                 # pin side, back side, ends
export POST_MACRO_PLACE_TCL = $(PROJECT_SCRIPTS)/quad_pins.tcl
export PIN_LAYER = Metal4
export CLOCK_PIN_GAP = 20

# ROWS AND POWER GRID
export TAPCELL_TCL = $(PROJECT_SCRIPTS)/quad_rows.tcl
export PDN_TCL = $(PROJECT_SCRIPTS)/quad_pdn.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_SCRIPTS)/test_mode.tcl
export PLACE_DENSITY = 0.65
# Margins for the flow's estimates: sign-off extracts at the slow corner with the rules' maximum RC,
# which read 0.36 ns more setup and 0.09 ns more hold than the flow's own figures on the first route,
# and left 16 pins up to 10% over the slew limit with a 20% margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.15
export CAP_MARGIN = 30
export SLEW_MARGIN = 40
export POST_DETAIL_PLACE_TCL = $(PROJECT_SCRIPTS)/global_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_SCRIPTS)/buffer_chains.tcl

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_SCRIPTS)/post_cts.tcl

# ROUTING AND FILL
# Fill cells only: the kit's decap cells are left out of the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Metal2 carries most pin access, so global route leaves more of it to the detailed router. Metal3
# keeps 0.4: at 0.5 the west mouth of the SRAM channel, which every bank net leaves by, was one
# track short.
export ROUTE_ADJUST_METAL2 = 0.65
export ROUTE_ADJUST_METAL3 = 0.4
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/pre_global_route.tcl
