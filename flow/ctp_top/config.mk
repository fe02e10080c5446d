export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ctp_top
export DESIGN_NICKNAME = ctp_top

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export TOP_SCRIPTS = $(PROJECT_DIR)/flow/ctp_top
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS = $(PROJECT_DIR)/build/sram_views
PARTITION = ctp_quad
export ABSTRACT_DIR ?= $(PROJECT_DIR)/build/ctp_top/abstract

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/quad/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ctp_top.sdc
export PROJECT_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = $(PARTITION)
export SCAN_ENABLE_FREE = 1

# LIBRARIES AND CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(ABSTRACT_DIR)/$(PARTITION).lef
# The partition's own GDS, from its timing ECO, goes into the assembled top GDS.
PARTITION_GDS ?= $(PROJECT_DIR)/build/ctp_quad/results/ihp-sg13g2/ctp_quad/eco/6_final.gds
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(PARTITION_GDS)
# Yosys reads no partition view, so the top's netlist does not depend on the abstract.
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_FILES) $(ABSTRACT_DIR)/$(PARTITION)_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib \
                        $(ABSTRACT_DIR)/$(PARTITION)_fast.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TOP_SCRIPTS)/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(TOP_SCRIPTS)/blackbox.tcl
export ABC_AREA ?= 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export CLOCK_GATE_MIN_FLOPS = 4
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline follows the partition's abstract: four partitions in a row with channels of at most
# CHANNEL_WIDTH and END_WIDTH at each end, NORTH_ROWS rows above them for the link buffers, and
# the band and south margin below them.
export CHANNEL_WIDTH = 40
export END_WIDTH = 25
export NORTH_ROWS = 6
export BAND_HEIGHT = 360
export SOUTH_HEIGHT = 20
OUTLINE := $(shell awk -v channel=$(CHANNEL_WIDTH) -v end_width=$(END_WIDTH) -v north_rows=$(NORTH_ROWS) \
  -v band_height=$(BAND_HEIGHT) -v south_height=$(SOUTH_HEIGHT) \
  -f $(TOP_SCRIPTS)/outline.awk $(ABSTRACT_DIR)/$(PARTITION).lef 2>/dev/null)
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export SRAM_HALO = 20
export SOUTH_PIN_PITCH = 2.88
export PIN_LAYER = Metal4
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export TAPCELL_TCL = $(TOP_SCRIPTS)/rows.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = $(PROJECT_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/scan_replace.tcl

# POWER GRID
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl

# PARASITIC ESTIMATES
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/layer_rc.tcl

# PLACEMENT
# Timing-driven placement strips and rebuffers the partitions' scan connections before the chains
# are stitched, and read worse slack (ctp_top-d4-td-place).
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.60
# Repair aims at 40% of the kit's 2.5 ns slew limit: a weak gate driving a long band wire stays
# under the limit and still costs 2 ns.
export SLEW_MARGIN = 60
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_SCRIPTS)/test_mode.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_SCRIPTS)/buffer_chains.tcl

# CLOCK TREE
# The tree builder sees only the top's own sinks (pre_cts.tcl). The clock gates' branches are
# balanced after the tree by moving their taps (clock_taps.tcl), and the partitions get a trunk of
# their own, padded to the top's register latency (clock_trunk.tcl), because the builder's latency
# balancing against the partitions' views strung 1,356 delay buffers through the register tree.
# Without non-default rules, because with them the band did not route globally.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 250 -no_insertion_delay -apply_ndr none
# With the fitted layer RC the estimates at the worst endpoints still spread by about 0.3 ns either
# way against sign-off's extraction (runs/parasitics-correlation.rst).
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl

# GLOBAL ROUTE
# The band's traffic runs along the strip on Metal3 and Metal5. At 0.4 on Metal3 the band overflowed
# by 6,466 tracks and pushed 27 nets across a partition; the top keeps the placement's 0.3 below
# Metal4, where its cells are sparse.
export ROUTE_ADJUST_METAL2 = 0.3
export ROUTE_ADJUST_METAL3 = 0.3
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/band_cut.tcl

# FILL
# Fill cells only: the kit's decap cells are left out of the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
