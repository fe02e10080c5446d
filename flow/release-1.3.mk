# RELEASE 1.3
# The alignment change of release 1.3 is a functional ECO on the partition's signed-off database of
# release 1.2, which the flow above still builds. The RTL and bench change is the patch
# eco/release-1.3.patch, applied to a copy of the release 1.2 sources. The top's RTL and layout are
# release 1.2's; its release 1.3 database holds the new partition views and GDS.
R13_DIR = $(FLOW_BUILD)/release-1.3
R13_SOURCE = $(R13_DIR)/src
R13_PATCH = $(FLOW_PROJECT)/eco/release-1.3.patch
R13_VIEWS = $(FLOW_BUILD)/ctp_top/abstract_r1_3
R13_PREFIX = r1_3_
R13_SIGNOFF = $(FLOW_BUILD)/signoff/release-1.3
r13_results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(2)
R13_QUAD_START = $(call r13_results,ctp_quad,r1_2)/6_final.odb
R13_POINTS = $(FLOW_BUILD)/signoff/ctp_quad_r1_3_points

.PHONY: release-1.3-source
release-1.3-source:
	test -d $(R12_SOURCE)/rtl || $(MAKE) --no-print-directory release-1.2-source
	rm -rf $(R13_SOURCE)
	mkdir -p $(R13_SOURCE)
	cp -r $(R12_SOURCE)/rtl $(R12_SOURCE)/model $(R12_SOURCE)/tb $(R13_SOURCE)/
	patch -s -d $(R13_SOURCE) -p1 < $(R13_PATCH)

# PARTITION SYNTHESIS
.PHONY: ctp_quad-r1_3-layout ctp_quad-r1_3-synth ctp_quad-r1_3-points ctp_quad-r1_3-fix ctp_quad-r1_3-eco1 \
	ctp_quad-r1_3-eco ctp_quad-r1_3-frozen
ctp_quad-r1_3-layout:
	$(MAKE) --no-print-directory ctp_quad-r1_3-synth ctp_quad-r1_3-points ctp_quad-r1_3-fix ctp_quad-r1_3-eco1 \
	  ctp_quad-r1_3-eco

ctp_quad-r1_3-synth: sram-views
	test -d $(R13_SOURCE)/rtl || $(MAKE) --no-print-directory release-1.3-source
	$(call flow_make,ctp_quad,FLOW_VARIANT=r1_3_synth \
	  VERILOG_FILES="$$(LC_ALL=C ls $(foreach folder,common quad,$(R13_SOURCE)/rtl/$(folder)/*.sv) | tr '\n' ' ')" synth)

# CHANGED REGISTERS
# Sign-off's equivalence check of the 1.2 layout against the 1.3 netlist fails by design, and its
# list of points names the registers whose next state changed.
ctp_quad-r1_3-points:
	signoff run signoff/ctp_quad_r1_3.toml -D final=r1_2 --only equiv -j 4 --out $(R13_POINTS) || true
	$(PYTHON_EXE) scripts/eco_points.py $(R13_POINTS)/equiv/points.txt > $(R13_POINTS)/changed.txt
	wc -l < $(R13_POINTS)/changed.txt

# FUNCTIONAL ECO
# The change and its two timing rounds take the settings of release 1.1's partition change. The
# spare cells that release 1.1 placed stay, and none are added.
ctp_quad-r1_3-fix: sram-views
	rm -rf $(call r13_results,ctp_quad,r1_3_fix)
	$(call flow_make,ctp_quad,FLOW_VARIANT=r1_3_fix ECO_ODB=$(R13_QUAD_START) \
	  ECO_NETLIST=$(call r13_results,ctp_quad,r1_3_synth)/1_2_yosys.v ECO_CHANGED=$(R13_POINTS)/changed.txt \
	  ECO_PREFIX=$(R13_PREFIX) ECO_PLANNER=$(R11_PLANNER) ECO_GLOBAL_ROUTE_ARGS="$(R11_ROUTE_ARGS)" \
	  PYTHON_EXE=$(PYTHON_EXE) ECO_STATIC_PORTS=test_mode \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_functional_eco run)
	test -f $(call r13_results,ctp_quad,r1_3_fix)/6_1_fill.odb
	$(call flow_make,ctp_quad,FLOW_VARIANT=r1_3_fix do-6_report do-gds)
	cp $(call r13_results,ctp_quad,r1_3_fix)/6_1_fill.sdc $(call r13_results,ctp_quad,r1_3_fix)/6_final.sdc

# TIMING ROUNDS
ctp_quad-r1_3-eco1 ctp_quad-r1_3-eco: export LAYER_PARASITICS_FILE = $(FLOW_DIR)/ctp_top/layer_rc.tcl
ctp_quad-r1_3-eco1 ctp_quad-r1_3-eco: export ECO_GLOBAL_ROUTE_ARGS = $(R11_ROUTE_ARGS)
ctp_quad-r1_3-eco1 ctp_quad-r1_3-eco: export ECO_ANTENNA_TCL = $(FLOW_DIR)/scripts/eco_antennas.tcl
ctp_quad-r1_3-eco1 ctp_quad-r1_3-eco: export ECO_SETTLE_PASSES = 3
ctp_quad-r1_3-eco1 ctp_quad-r1_3-eco: export ECO_ROUTE_END_ITER = 12
ctp_quad-r1_3-eco1 ctp_quad-r1_3-eco: export ECO_GATE_SLEW = 0.4
ctp_quad-r1_3-eco1: sram-views
	$(call eco_round,ctp_quad,r1_3_fix,r1_3_eco1)

ctp_quad-r1_3-eco: sram-views
	$(call eco_round,ctp_quad,r1_3_eco1,r1_3)
	$(MAKE) --no-print-directory ctp_quad-r1_3-frozen

# The start cells that the change removed or moved, for the [frozen] table of sign-off
ctp_quad-r1_3-frozen:
	FROZEN_START=$(R13_QUAD_START) FROZEN_START_NAME=build/ctp_quad/results/ihp-sg13g2/ctp_quad/r1_2/6_final.odb \
	  FROZEN_FINAL=$(call r13_results,ctp_quad,r1_3)/6_final.odb \
	  FROZEN_FINAL_NAME=build/ctp_quad/results/ihp-sg13g2/ctp_quad/r1_3/6_final.odb \
	  FROZEN_CONFIG=signoff/ctp_quad_r1_3.toml FROZEN_CHANGE="alignment change" \
	  openroad -exit -no_init -threads 2 scripts/frozen_except.tcl

# PARTITION VIEWS OF RELEASE 1.3
# One session for each corner, from the changed partition with its sign-off parasitics.
.PHONY: ctp_top-abstract-r1_3
ctp_top-abstract-r1_3:
	$(call release_views,r1_3)

# TOP
# The top's 1.2 database takes the 1.3 partition in its final report and GDS steps, with no edit:
# the partition's pins and outline are unchanged, so no top wire moves.
.PHONY: ctp_top-r1_3
ctp_top-r1_3: sram-views
	rm -rf $(call r13_results,ctp_top,r1_3)
	mkdir -p $(call r13_results,ctp_top,r1_3)
	cp $(call r13_results,ctp_top,r1_2)/6_final.odb $(call r13_results,ctp_top,r1_3)/6_1_fill.odb
	cp $(call r13_results,ctp_top,r1_2)/6_final.sdc $(call r13_results,ctp_top,r1_3)/6_1_fill.sdc
	$(call flow_make,ctp_top,FLOW_VARIANT=r1_3 ABSTRACT_DIR=$(R13_VIEWS) \
	  PARTITION_GDS=$(call r13_results,ctp_quad,r1_3)/6_final.gds do-6_report do-gds)
	cp $(call r13_results,ctp_top,r1_3)/6_1_fill.sdc $(call r13_results,ctp_top,r1_3)/6_final.sdc

# BENCH OF RELEASE 1.3
# The patched bench on the patched RTL, and the same bench on the release 1.2 RTL, where its
# straddle run must fail, since that RTL lets the older of the two hits set the time base.
.PHONY: release-1.3-sim release-1.3-straddle-on-1.2
release-1.3-sim: release-1.3-source
	$(MAKE) --no-print-directory -C $(R13_SOURCE) -f tb/sim.mk sim SIM_BUILD=$(R13_DIR)/bench

release-1.3-straddle-on-1.2: release-1.3-source
	rm -rf $(R13_DIR)/on-1.2
	mkdir -p $(R13_DIR)/on-1.2
	cp -r $(R12_SOURCE)/rtl $(R13_DIR)/on-1.2/
	cp -r $(R13_SOURCE)/model $(R13_SOURCE)/tb $(R13_DIR)/on-1.2/
	$(MAKE) --no-print-directory -C $(R13_DIR)/on-1.2 -f tb/sim.mk sim-build SIM_BUILD=$(R13_DIR)/on-1.2/bench
	$(R13_DIR)/on-1.2/bench/obj/Vctp_top_tb +test=straddle +period_ns=7.5 > $(R13_DIR)/on-1.2/straddle.log 2>&1 || true
	grep -E 'BENCH FAIL|ERROR' $(R13_DIR)/on-1.2/straddle.log | head -n 5
	grep -q '^BENCH FAIL' $(R13_DIR)/on-1.2/straddle.log || { echo "the straddle run passed on the release 1.2 RTL"; exit 1; }
	grep -q 'time base 20 bins behind the newer hit' $(R13_DIR)/on-1.2/straddle.log \
	  || { echo "the straddle run failed on the release 1.2 RTL, but not on the time base"; exit 1; }

# OWN CHECKS OF RELEASE 1.3
# The checks of release 1.1 on the 1.3 pair, in folders of their own. The utilization check places
# the 1.3 partition netlist to its start, and the four-state simulation runs the final netlists.
R13_CHECK_SETTINGS = R11_CHECK_QUAD=r1_3 R11_CHECK_TOP=r1_3 R11_CHECK_SYNTH=r1_3_synth \
	R11_CHECK_SOURCE=$(R13_SOURCE) R11_CHECK_VIEWS=$(R13_VIEWS) R11_CHECK_OUTPUT=$(R13_DIR) R11_CHECK_NAME=r1_3 \
	R11_CHECK_FOURSTATE_QUAD=$(call r13_results,ctp_quad,r1_3)/6_final.v \
	R11_CHECK_FOURSTATE_TOP=$(call r13_results,ctp_top,r1_3)/6_final.v
.PHONY: own-checks-r1_3 antenna-strict-r1_3 handoff-r1_3
own-checks-r1_3:
	$(MAKE) --no-print-directory own-checks-r1_1 $(R13_CHECK_SETTINGS)

# STRICT ANTENNA DECK
# On the partition's GDS and on the top's, which holds the four copies; fails on any mark.
antenna-strict-r1_3:
	$(call release_antenna,$(R13_DIR),r1_3)

# HAND-OFF VIEWS
handoff-r1_3:
	$(call release_handoff,r1_3,$(R13_DIR),$(R13_SIGNOFF),r1_3_synth,r1_2_synth)

# SIGN-OFF OF RELEASE 1.3
# The top's DRC with the kit's extra rule decks runs alone, as a target of its own.
.PHONY: signoff-r1_3-ctp_quad signoff-r1_3-ctp_top drc-extra-r1_3
signoff-r1_3-ctp_quad:
	test -d $(R13_SOURCE)/rtl || $(MAKE) --no-print-directory release-1.3-source
	$(call release_signoff,ctp_quad,r1_3,$(R13_SIGNOFF))

signoff-r1_3-ctp_top:
	test -d $(R13_SOURCE)/rtl || $(MAKE) --no-print-directory release-1.3-source
	$(call release_signoff,ctp_top,r1_3,$(R13_SIGNOFF))

drc-extra-r1_3:
	signoff run signoff/ctp_top_r1_3_extra.toml --only drc -j $(SIGNOFF_JOBS) --out $(R13_SIGNOFF)/ctp_top_extra_drc
