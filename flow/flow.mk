FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD = $(FLOW_PROJECT)/build
# Thread counts are fixed for each level, so that a clean build repeats the recorded runs.
FLOW_CORES_ctp_quad = 4
FLOW_CORES_ctp_top = 8
FLOW_LEVELS = ctp_quad ctp_top
# Trial builds run as variants of their own (make ... FLOW_VARIANT=NAME); the ECO is 'eco'.
FLOW_VARIANT ?= base

# SRAM VIEWS
# The kit's SRAM Liberty gives the A_DOUT max_capacitance in farads (6.4e-14) under a pF unit, which stops
# repair_design. The flow reads run-time copies with the value in pF.
FLOW_SRAM_VIEWS = $(FLOW_BUILD)/sram_views
FLOW_SRAM_CORNERS = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
FLOW_SRAM_LIBS = $(foreach corner,$(FLOW_SRAM_CORNERS),$(FLOW_SRAM_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_$(corner).lib)

$(FLOW_SRAM_VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@

.PHONY: sram-views
sram-views: $(FLOW_SRAM_LIBS)

# ORFS TARGETS BY STAGE
flow_targets_synth = synth
flow_targets_floorplan = floorplan
flow_targets_place = place place_repair_timing
flow_targets_cts = cts
flow_targets_route = route
flow_targets_finish = finish
FLOW_STAGES = synth floorplan place cts route finish

# One ORFS make for each level, run from the level's own build folder so that nothing lands in FLOW_HOME.
flow_make = mkdir -p $(FLOW_BUILD)/$(1) && \
	$(MAKE) --no-print-directory -C $(FLOW_BUILD)/$(1) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) NUM_CORES=$(FLOW_CORES_$(1)) $(2)

# The flow's clock tree step reads 3_place.odb, the placement before timing repair. It gets the
# repaired placement instead.
flow_after_place = cp -p $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)/3_6_place_repair_timing.odb \
	$(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)/3_place.odb

# The top's database holds the partition's abstract as read at synthesis, so a newer abstract
# makes the flow build that database again.
flow_before_synth = $(if $(filter ctp_top,$(1)),database=$(FLOW_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/$(FLOW_VARIANT)/1_synth.odb; \
	if [ -f $$database ] && [ $(or $(ABSTRACT_DIR),$(FLOW_BUILD)/ctp_top/abstract)/ctp_quad.lef -nt $$database ]; then rm $$database; fi,true)

define flow_stage
.PHONY: $(1)-$(2)
$(1)-$(2): sram-views
	$$(call flow_before_$(2),$(1))
	$$(call flow_make,$(1),$$(flow_targets_$(2)))
	$$(call flow_after_$(2),$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(level),$(stage)))))

$(foreach level,$(FLOW_LEVELS),$(eval .PHONY: $(level)-clean))
$(foreach level,$(FLOW_LEVELS),$(eval $(level)-clean: ; rm -rf $(FLOW_BUILD)/$(level)))

# TIMING ECO
# After the flow's last stage, sign-off extracts the routed database (its parasitics check only),
# and an ECO variant repairs against those parasitics (flow/scripts/eco.tcl): capacitance, slew,
# setup with ECO_SETUP_MARGIN and hold with ECO_HOLD_MARGIN, unchanged cells fixed in place, only
# touched nets routed again. The flow's final report and GDS steps then run on that variant. Nets
# that a round touches are timed from estimates, so a second round repairs from the extraction of
# the first one (on the third partition route the first round left -0.03 ns that its estimates had
# read as +0.13 ns). The second round's variant 'eco' holds the level's final results.
# The top's touched nets are estimated with the fitted layer RC, whose spread at the worst endpoints
# calls for more margin there (runs/parasitics-correlation.rst).
ECO_SETUP_MARGIN_ctp_quad = 0.05
ECO_SETUP_MARGIN_ctp_top = 0.15
ECO_HOLD_MARGIN = 0.05
# The top's registers more than this ahead of their clock's mean get clock delay buffers (sign-off
# limit 0.5 ns on port registers; ctp_top-d4-trunk had its register clock's AXI registers at 0.55),
# and its slow wide gates on failing paths get an output buffer (eco.tcl, SLOW WIDE GATES).
ECO_SKEW_ctp_top = ECO_SKEW_LIMIT=0.4 ECO_GATE_SLEW=0.4
# $(1) level, $(2) variant repaired, $(3) variant written. A round that leaves its antenna diodes to
# a session of their own writes 6_0_eco_routed.odb (eco.tcl, ECO_ANTENNA_SESSION).
eco_round = rm -f $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_0_eco_routed.odb && \
	signoff run signoff/$(1).toml -D final=$(2) --only parasitics -j 4 --out $(FLOW_BUILD)/signoff/$(1)_$(3)_input && \
	$(call flow_make,$(1),FLOW_VARIANT=$(3) ECO_ODB=$(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.odb \
	  ECO_SPEF_DIR=$(FLOW_BUILD)/signoff/$(1)_$(3)_input/parasitics ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_SKEW_$(1)) RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run) && \
	{ test ! -f $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_0_eco_routed.odb || \
	  { $(call flow_make,$(1),FLOW_VARIANT=$(3) \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_antenna_round.tcl RUN_LOG_NAME_STEM=6_0_eco_antennas run); }; } && \
	test -f $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_1_fill.odb && \
	$(call flow_make,$(1),FLOW_VARIANT=$(3) do-6_report do-gds) && \
	cp $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_1_fill.sdc $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_final.sdc
# The top takes a third round: its second left -0.111 ns on a path whose rerouted nets had read
# +0.063 ns (ctp_top-d4-final).
ECO_ROUNDS_ctp_quad = 2
ECO_ROUNDS_ctp_top = 3
define flow_eco
.PHONY: $(1)-eco $(1)-eco1 $(1)-eco2 $(1)-eco3
$(1)-eco1: sram-views
	$$(call eco_round,$(1),base,eco1)
$(1)-eco2: $(1)-eco1
	$$(call eco_round,$(1),eco1,eco2)
$(1)-eco3: $(1)-eco2
	$$(call eco_round,$(1),eco2,eco3)
$(1)-eco: $(1)-eco$(eco_last_$(1))
	$$(call eco_round,$(1),eco$(eco_last_$(1)),eco)
endef
# The round before the final one
$(foreach level,$(FLOW_LEVELS),$(eval eco_last_$(level) = $(shell echo $$(($(ECO_ROUNDS_$(level)) - 1)))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_eco,$(level))))

# RESULTS
QUAD_RESULTS = $(FLOW_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/base
QUAD_PLACED = $(QUAD_RESULTS)/3_6_place_repair_timing.odb
QUAD_FINAL_RESULTS = $(FLOW_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/eco
TOP_FINAL_RESULTS = $(FLOW_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/eco

.PHONY: ctp_quad-check-floorplan ctp_quad-check-floorplan-test
ctp_quad-check-floorplan:
	cd $(FLOW_PROJECT) && PLACED_ODB=$(QUAD_PLACED) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with one SRAM turned, on one with a pin on the
# east edge, and on one with a scan chain cut.
ctp_quad-check-floorplan-test:
	cd $(FLOW_PROJECT) && for defect in sram pin chain; do \
	  PLACED_ODB=$(QUAD_PLACED) BROKEN_ODB=$(FLOW_BUILD)/ctp_quad/check/$$defect.odb DEFECT=$$defect \
	    openroad -exit -no_init -threads 4 tests/cases/break_floorplan.tcl || exit 1; \
	  if PLACED_ODB=$(FLOW_BUILD)/ctp_quad/check/$$defect.odb openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl; then \
	    echo "floorplan check passed a broken design ($$defect)"; exit 1; \
	  fi; \
	done
