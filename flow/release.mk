# STEPS OF EVERY RELEASE
# release_views: the partition views of release $(1) (r1_1, ...), one session for each corner, from
# the changed partition with its sign-off parasitics.
release_views = signoff run signoff/ctp_quad_$(1).toml --only parasitics -j 4 --out $(FLOW_BUILD)/signoff/ctp_quad_$(1)_views && \
	$(MAKE) --no-print-directory ctp_top-abstract TOP_ABSTRACT=$(FLOW_BUILD)/ctp_top/abstract_$(1) \
	  PARTITION_VIEW_ODB=$(FLOW_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/$(1)/6_final.odb \
	  PARTITION_SPEF_DIR=$(FLOW_BUILD)/signoff/ctp_quad_$(1)_views/parasitics

# release_signoff: level $(1) of release $(2), its figures recorded in one run and the release bars,
# which compare with that record, applied in a second, both under the folder $(3).
release_signoff = signoff run signoff/$(1)_$(2).toml -j $(SIGNOFF_JOBS) --record --out $(3)/$(1)_record && \
	signoff run signoff/$(1)_$(2).toml -j $(SIGNOFF_JOBS) --release --out $(3)/$(1)

# release_antenna: the strict antenna deck on the partition's GDS and on the top's, which holds the
# four copies, for release $(2) into the folder $(1); fails on any mark.
define release_antenna
$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(FLOW_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/$(2)/6_final.gds \
  ANTENNA_TOP=ctp_quad ANTENNA_DIR=$(1)/antenna_quad
$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(FLOW_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/$(2)/6_final.gds \
  ANTENNA_DIR=$(1)/antenna
$(call antenna_none,$(1)/antenna_quad/ctp_quad_strict.lyrdb)
$(call antenna_none,$(1)/antenna/ctp_top_strict.lyrdb)
endef

# release_handoff: the hand-off views of release $(1) into the folder $(2), from sign-off's runs
# under $(3), with the partition's netlist of the synthesis variant $(4) and the top's of $(5).
release_handoff = $(MAKE) --no-print-directory handoff HANDOFF=$(2)/handoff HANDOFF_EXTRACTION=$(3)/handoff \
	  HANDOFF_SIGNOFF=$(3) HANDOFF_ABSTRACT=$(FLOW_BUILD)/ctp_top/abstract_$(1) HANDOFF_FLAT=$(2)/flat \
	  HANDOFF_QUAD_FINAL=$(FLOW_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/$(1) \
	  HANDOFF_TOP_FINAL=$(FLOW_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/$(1) \
	  HANDOFF_QUAD_SYNTH=$(FLOW_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/$(4)/1_2_yosys.v \
	  HANDOFF_TOP_SYNTH=$(FLOW_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/$(5)/1_2_yosys.v \
	  HANDOFF_CONFIGURATION_ctp_quad=signoff/ctp_quad_$(1).toml HANDOFF_CONFIGURATION_ctp_top=signoff/ctp_top_$(1).toml

# RELEASE 1.1
# The readout change of release 1.1 is a functional ECO on the routed databases of release 1.0,
# which the flow above still builds from the unchanged sources. The change to the RTL, model and
# bench is the patch eco/release-1.1.patch, applied to a copy of the sources.
R11_DIR = $(FLOW_BUILD)/release-1.1
R11_SOURCE = $(R11_DIR)/src
R11_PATCH = $(FLOW_PROJECT)/eco/release-1.1.patch
R11_PREFIX = r1_1_
r11_results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(2)
r11_start = $(call r11_results,$(1),eco)/6_final.odb
r11_files = $$$$(LC_ALL=C ls $(foreach folder,$(1),$(R11_SOURCE)/rtl/$(folder)/*.sv) | tr '\n' ' ')
R11_FOLDERS_ctp_quad = common quad
R11_FOLDERS_ctp_top = common quad top
R11_VIEWS = $(FLOW_BUILD)/ctp_top/abstract_r1_1
R11_PLANNER = $(FLOW_PROJECT)/scripts/eco_plan.py
# The incremental global routes of release 1.1 let a few overflowing global cells at the
# partition's bank channel end through, with their passes capped (runs/r1_1-eco-trials.rst).
R11_ROUTE_ARGS = -allow_congestion -congestion_iterations 10

.PHONY: release-1.1-source
release-1.1-source:
	rm -rf $(R11_SOURCE)
	mkdir -p $(R11_SOURCE)
	cp -r $(FLOW_PROJECT)/rtl $(FLOW_PROJECT)/model $(FLOW_PROJECT)/tb $(R11_SOURCE)/
	patch -s -d $(R11_SOURCE) -p1 < $(R11_PATCH)

# SYNTHESIS
# The new RTL goes through each level's own synthesis script, as in release 1.0. The top reads the
# partition's views of release 1.1.
r11_synth_args_ctp_quad =
r11_synth_args_ctp_top = ABSTRACT_DIR=$(R11_VIEWS) PARTITION_GDS=$(call r11_results,ctp_quad,r1_1)/6_final.gds

# CHANGED REGISTERS
# Sign-off's equivalence check of the release 1.0 layout against the new netlist, in the level's
# release 1.0 configuration, names the registers whose next state changed; it fails by design, and
# its list of points is the input.
r11_points = $(FLOW_BUILD)/signoff/$(1)_r1_1_points

# FUNCTIONAL ECO
# $(1) level; the layout variant r1_1_fix holds the change before its timing rounds.
r11_fix = $(call flow_make,$(1),FLOW_VARIANT=r1_1_fix $(r11_synth_args_$(1)) ECO_ODB=$(call r11_start,$(1)) \
	  ECO_NETLIST=$(call r11_results,$(1),r1_1_synth)/1_2_yosys.v ECO_CHANGED=$(call r11_points,$(1))/changed.txt \
	  ECO_PREFIX=$(R11_PREFIX) ECO_PLANNER=$(R11_PLANNER) ECO_GLOBAL_ROUTE_ARGS="$(R11_ROUTE_ARGS)" \
	  PYTHON_EXE=$(PYTHON_EXE) SPARE_CELLS_TCL=$(FLOW_DIR)/scripts/spare_cells.tcl $(r11_spares_$(1)) \
	  ECO_GRID_TCL=$(R11_GRID_$(1)) ECO_STATIC_PORTS=test_mode $(r11_fanout_$(1)) \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_functional_eco run) && \
	test -f $(call r11_results,$(1),r1_1_fix)/6_1_fill.odb && \
	$(r11_view_$(1)) \
	$(call flow_make,$(1),FLOW_VARIANT=r1_1_fix $(r11_synth_args_$(1)) do-6_report do-gds) && \
	cp $(call r11_results,$(1),r1_1_fix)/6_1_fill.sdc $(call r11_results,$(1),r1_1_fix)/6_final.sdc

# The top's database holds the abstract of the release 1.0 partition, whose obstructions the new
# partition's reroutes exceed. The changed top is read back from DEF onto the release 1.1 abstract.
R11_VIEW_WORK = $(R11_DIR)/top_view
r11_view_ctp_top = rm -rf $(R11_VIEW_WORK) && mkdir -p $(R11_VIEW_WORK) && \
	VIEW_ODB=$(call r11_results,ctp_top,r1_1_fix)/6_1_fill.odb VIEW_DIR=$(R11_VIEW_WORK) \
	  openroad -exit -no_init -threads 4 $(FLOW_DIR)/scripts/partition_view_export.tcl > $(R11_VIEW_WORK)/export.log 2>&1 && \
	VIEW_ODB=$(call r11_results,ctp_top,r1_1_fix)/6_1_fill.odb VIEW_DIR=$(R11_VIEW_WORK) \
	  VIEW_LEFS="$(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef) \
	  $(R11_VIEWS)/ctp_quad.lef" \
	  openroad -exit -no_init -threads 4 $(FLOW_DIR)/scripts/partition_view_import.tcl > $(R11_VIEW_WORK)/import.log 2>&1 &&
r11_view_ctp_quad =

# The top buffers every touched net over the fanout limit in the change, whose route takes them
# clean; the partition leaves them to its timing rounds (functional_eco.tcl, FANOUT).
r11_fanout_ctp_top = ECO_FANOUT_ALL=1

# The top's TopMetal2 straps are widened for the partitions' added power (flow/ctp_top/r1_1_grid.tcl).
R11_GRID_ctp_top = $(FLOW_DIR)/ctp_top/r1_1_grid.tcl

# Spare-cell clusters on a grid over each level's rows (the plan, Release 1.1 readout change). The
# top has standard-cell rows only in its south strip and band, below 381.78 um.
r11_spares_ctp_quad = SPARE_COLUMNS=4 SPARE_ROWS=3
r11_spares_ctp_top = SPARE_COLUMNS=12 SPARE_ROWS=2 SPARE_AREA="4.8 3.78 5845.92 381.78"

# TIMING ROUNDS
# The partition takes two rounds. The top's first round puts a delay stage ahead of its tree
# (eco.tcl, TREE PADS), which moves its registers later against the partitions' and against
# scan_clk's mean, so a round in shift mode repairs the ports' shift hold between two func rounds.
r11_rounds_ctp_quad = ctp_quad-r1_1-eco1 ctp_quad-r1_1-eco
r11_rounds_ctp_top = ctp_top-r1_1-eco1 ctp_top-r1_1-eco2 ctp_top-r1_1-eco
r11_before_last_ctp_quad = r1_1_eco1
r11_before_last_ctp_top = r1_1_eco2

# Each step is a target of its own without prerequisites, so that a step can be run again alone;
# $(1)-r1_1-layout runs them in order.
define r11_level
.PHONY: $(1)-r1_1-layout $(1)-r1_1-synth $(1)-r1_1-points $(1)-r1_1-fix $(1)-r1_1-eco1 $(1)-r1_1-eco \
	$(1)-r1_1-frozen
$(1)-r1_1-layout:
	$$(MAKE) --no-print-directory $(1)-r1_1-synth $(1)-r1_1-points $(1)-r1_1-fix $(r11_rounds_$(1))

$(1)-r1_1-synth: sram-views
	test -d $(R11_SOURCE)/rtl || $$(MAKE) --no-print-directory release-1.1-source
	$$(call flow_make,$(1),FLOW_VARIANT=r1_1_synth $(r11_synth_args_$(1)) \
	  VERILOG_FILES="$(call r11_files,$(R11_FOLDERS_$(1)))" synth)

$(1)-r1_1-points:
	signoff run signoff/$(1).toml -D variant=r1_1_synth -D final=eco --only equiv -j 4 \
	  --out $(call r11_points,$(1)) || true
	$(PYTHON_EXE) scripts/eco_points.py $(call r11_points,$(1))/equiv/points.txt > $(call r11_points,$(1))/changed.txt
	wc -l < $(call r11_points,$(1))/changed.txt

$(1)-r1_1-fix: sram-views
	$$(call r11_fix,$(1))

# The timing rounds estimate touched nets with the layer RC fitted to sign-off's extraction
# (runs/parasitics-correlation.rst), at the partition too, and route as the change does.
$(1)-r1_1-eco1 $(1)-r1_1-eco: export LAYER_PARASITICS_FILE = $(FLOW_DIR)/ctp_top/layer_rc.tcl
$(1)-r1_1-eco1 $(1)-r1_1-eco: export ECO_GLOBAL_ROUTE_ARGS = $(R11_ROUTE_ARGS)
$(1)-r1_1-eco1 $(1)-r1_1-eco: export ECO_ANTENNA_TCL = $(FLOW_DIR)/scripts/eco_antennas.tcl
# Each round repairs again on the legalized positions while setup misses (eco.tcl, SETTLING), and
# the partition's slow wide gates on failing paths get output buffers, as the top's do.
$(1)-r1_1-eco1 $(1)-r1_1-eco: export ECO_SETTLE_PASSES = 3
# A detailed route is capped at 12 passes, and a round whose route ends with violations stops
# (eco.tcl); the partition's routes ended within 6 passes.
$(1)-r1_1-eco1 $(1)-r1_1-eco: export ECO_ROUTE_END_ITER = 12
ctp_quad-r1_1-eco1 ctp_quad-r1_1-eco: export ECO_GATE_SLEW = 0.4
# The top's new cells keep a site from their neighbours (eco.tcl, ECO_PADDING), and the unchanged
# nets whose wires cross them are routed again with them (eco.tcl, COVERING WIRES).
ctp_top-r1_1-eco1 ctp_top-r1_1-eco2 ctp_top-r1_1-eco: export ECO_PADDING = 1
ctp_top-r1_1-eco1 ctp_top-r1_1-eco2 ctp_top-r1_1-eco: export ECO_COVERING_WIRES = 1
$(1)-r1_1-eco1: sram-views
	$$(call eco_round,$(1),r1_1_fix,r1_1_eco1)

$(1)-r1_1-eco: sram-views
	$$(call eco_round,$(1),$(r11_before_last_$(1)),r1_1)
	$$(MAKE) --no-print-directory $(1)-r1_1-frozen

# The start cells that the change removed or moved, for the [frozen] table of sign-off
$(1)-r1_1-frozen:
	FROZEN_START=$(call r11_start,$(1)) FROZEN_START_NAME=build/$(1)/results/ihp-sg13g2/$(1)/eco/6_final.odb \
	  FROZEN_FINAL=$(call r11_results,$(1),$$(or $$(FROZEN_VARIANT),r1_1))/6_final.odb \
	  FROZEN_FINAL_NAME=build/$(1)/results/ihp-sg13g2/$(1)/$$(or $$(FROZEN_VARIANT),r1_1)/6_final.odb \
	  FROZEN_CONFIG=signoff/$(1)_r1_1.toml \
	  openroad -exit -no_init -threads 2 scripts/frozen_except.tcl
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call r11_level,$(level))))

# The top's steps read the partition's views and GDS of release 1.1.
ctp_top-r1_1-eco1 ctp_top-r1_1-eco2 ctp_top-r1_1-eco: export ABSTRACT_DIR = $(R11_VIEWS)
ctp_top-r1_1-eco1 ctp_top-r1_1-eco2 ctp_top-r1_1-eco: export PARTITION_GDS = $(call r11_results,ctp_quad,r1_1)/6_final.gds

# The top's rounds route their antenna diodes in a session of their own (eco.tcl, ECO_ANTENNA_SESSION).
ctp_top-r1_1-eco1 ctp_top-r1_1-eco2 ctp_top-r1_1-eco: export ECO_ANTENNA_SESSION = 1
ctp_top-r1_1-eco1: export ECO_TREE_PADS = 1

# The top's shift round, with the settings of its func rounds
.PHONY: ctp_top-r1_1-eco2
ctp_top-r1_1-eco2: export LAYER_PARASITICS_FILE = $(FLOW_DIR)/ctp_top/layer_rc.tcl
ctp_top-r1_1-eco2: export ECO_GLOBAL_ROUTE_ARGS = $(R11_ROUTE_ARGS)
ctp_top-r1_1-eco2: export ECO_ANTENNA_TCL = $(FLOW_DIR)/scripts/eco_antennas.tcl
ctp_top-r1_1-eco2: export ECO_SETTLE_PASSES = 3
ctp_top-r1_1-eco2: export ECO_ROUTE_END_ITER = 12
ctp_top-r1_1-eco2: export ECO_MODE = shift
ctp_top-r1_1-eco2: sram-views
	$(call eco_round,ctp_top,r1_1_eco1,r1_1_eco2)

# PARTITION VIEWS OF RELEASE 1.1
# One session for each corner, from the changed partition with its sign-off parasitics.
.PHONY: ctp_top-abstract-r1_1
ctp_top-abstract-r1_1:
	$(call release_views,r1_1)

# BENCH OF RELEASE 1.1
# The patched bench on the patched RTL; the mutants of the change, each caught by a run; and the
# delayed-request run of the design review's R12 on the release 1.0 RTL, which must fail there,
# since that RTL flags a held request overwritten instead of keeping its hits.
.PHONY: release-1.1-sim release-1.1-mutants release-1.1-r12-on-1.0
release-1.1-sim: release-1.1-source
	$(MAKE) --no-print-directory -C $(R11_SOURCE) -f tb/sim.mk sim SIM_BUILD=$(R11_DIR)/bench

release-1.1-mutants: release-1.1-source
	bash eco/mutants/run.sh

release-1.1-r12-on-1.0: release-1.1-source
	rm -rf $(R11_DIR)/on-1.0
	mkdir -p $(R11_DIR)/on-1.0
	cp -r $(FLOW_PROJECT)/rtl $(R11_DIR)/on-1.0/
	cp -r $(R11_SOURCE)/model $(R11_SOURCE)/tb $(R11_DIR)/on-1.0/
	$(MAKE) --no-print-directory -C $(R11_DIR)/on-1.0 -f tb/sim.mk sim-build SIM_BUILD=$(R11_DIR)/on-1.0/bench SIM_DEFINES=
	$(R11_DIR)/on-1.0/bench/obj/Vctp_top_tb +test=delayed +period_ns=7.5 > $(R11_DIR)/on-1.0/delayed.log 2>&1 || true
	grep -E 'must keep every hit|stored after its request' $(R11_DIR)/on-1.0/delayed.log | head -n 5
	grep -q '^BENCH FAIL' $(R11_DIR)/on-1.0/delayed.log || { echo "the R12 run passed on the release 1.0 RTL"; exit 1; }

# The points reader must stop on a line it does not know and on a list without registers
.PHONY: eco-points-test
eco-points-test:
	mkdir -p $(R11_DIR)/points-test
	printf 'unmatched registers u_a.b[0]\ndiffers registers u_c\nonly in the final netlist: u_d\n' > $(R11_DIR)/points-test/good.txt
	test "$$($(PYTHON_EXE) scripts/eco_points.py $(R11_DIR)/points-test/good.txt | tr '\n' ' ')" = "u_a.b[0] u_c "
	printf 'unmatched registers u_a\nunproved outputs rdo_valid\n' > $(R11_DIR)/points-test/unknown.txt
	if $(PYTHON_EXE) scripts/eco_points.py $(R11_DIR)/points-test/unknown.txt; then echo "eco_points read an unknown line"; exit 1; fi
	printf 'only in the final netlist: u_d\n' > $(R11_DIR)/points-test/empty.txt
	if $(PYTHON_EXE) scripts/eco_points.py $(R11_DIR)/points-test/empty.txt; then echo "eco_points passed a list without registers"; exit 1; fi
