# RELEASE 1.1 OWN CHECKS
# The checks of own-checks on the layouts of release 1.1. Each writes to folders of its own, so that
# the results of release 1.0 stay.
R11_CHECK_QUAD ?= r1_1
R11_CHECK_TOP ?= r1_1
R11_CHECK_SYNTH ?= r1_1_synth
R11_CHECK_SOURCE ?= $(R11_SOURCE)
R11_CHECK_VIEWS ?= $(R11_VIEWS)
R11_CHECK_OUTPUT ?= $(R11_DIR)
R11_CHECK_SIGNOFF ?= $(FLOW_BUILD)/signoff
R11_CHECK_NAME ?= r1_1
R11_CHECK_FOURSTATE_QUAD ?= $(call r11_results,ctp_quad,$(R11_CHECK_SYNTH))/1_2_yosys.v
R11_CHECK_FOURSTATE_TOP ?= $(call r11_results,ctp_top,$(R11_CHECK_SYNTH))/1_2_yosys.v
# Release 1.1 adds spare cells, whose flops stay out of the chains: a spare flop on a real clock
# must still fail the chain count (check-spare-flops-test) and flat timing's setup check
# (flat-spare-test).
R11_OWN_CHECKS = $(patsubst check-utilization,check-utilization-r1_1,$(OWN_CHECKS)) check-spare-flops-test \
	flat-spare-test

# Scan shift
R11_CHECK_SETTINGS = SCAN_QUAD_ODB=$(call r11_results,ctp_quad,$(R11_CHECK_QUAD))/6_final.odb \
	SCAN_TOP_ODB=$(call r11_results,ctp_top,$(R11_CHECK_TOP))/6_final.odb SCAN_WORK=$(R11_CHECK_OUTPUT)/scan

# Layout checks
# The change starts from the routed top of release 1.0 and keeps its outline and placement, so
# release 1.1 has no floorplan database of its own. The channels are measured on its final top,
# where the partition copies stand as the floorplan put them.
R11_CHECK_SETTINGS += QUAD_FINAL_RESULTS=$(call r11_results,ctp_quad,$(R11_CHECK_QUAD)) \
	TOP_FINAL_RESULTS=$(call r11_results,ctp_top,$(R11_CHECK_TOP)) \
	CHANNELS_ODB=$(call r11_results,ctp_top,$(R11_CHECK_TOP))/6_final.odb \
	PARTITION_VIEWS=$(R11_CHECK_VIEWS) CHECKS_DIR=$(R11_CHECK_OUTPUT)/checks

# Four-state simulation
# The patch of release 1.1 leaves tb/fourstate as it is, so the checkout's bench runs the new netlists.
R11_CHECK_SETTINGS += FOURSTATE_BUILD=$(R11_CHECK_OUTPUT)/fourstate \
	FOURSTATE_QUAD_NETLIST=$(R11_CHECK_FOURSTATE_QUAD) FOURSTATE_TOP_NETLIST=$(R11_CHECK_FOURSTATE_TOP)

# Flat timing
R11_CHECK_SETTINGS += FLAT_DIR=$(R11_CHECK_OUTPUT)/flat \
	FLAT_QUAD_FINAL=$(call r11_results,ctp_quad,$(R11_CHECK_QUAD)) \
	FLAT_TOP_FINAL=$(call r11_results,ctp_top,$(R11_CHECK_TOP)) \
	FLAT_QUAD_PARASITICS=$(R11_CHECK_SIGNOFF)/ctp_quad_$(R11_CHECK_NAME)_flat_parasitics/parasitics \
	FLAT_TOP_PARASITICS=$(R11_CHECK_SIGNOFF)/ctp_top_$(R11_CHECK_NAME)_flat_parasitics/parasitics \
	FLAT_CONFIGURATION_ctp_quad=signoff/ctp_quad_$(R11_CHECK_NAME).toml \
	FLAT_CONFIGURATION_ctp_top=signoff/ctp_top_$(R11_CHECK_NAME).toml

.PHONY: own-checks-r1_1 check-utilization-r1_1 ctp_quad-r1_1-placement-start
own-checks-r1_1:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(R11_OWN_CHECKS)" $(R11_CHECK_SETTINGS)

# UTILIZATION
# The new partition netlist, placed in the release outline to the start of global placement. The
# synthesis variant is named with its sources, so that the flow never synthesizes it again from the
# RTL of release 1.0. The release 1.1 netlist starts at 52.94% (r1_1-eco-trials).
R11_UTILIZATION_ODB = $(call r11_results,ctp_quad,$(R11_CHECK_SYNTH))/3_1_place_gp_skip_io.odb

ctp_quad-r1_1-placement-start: sram-views
	test -d $(R11_CHECK_SOURCE)/rtl || $(MAKE) --no-print-directory release-1.1-source
	$(call flow_make,ctp_quad,FLOW_VARIANT=$(R11_CHECK_SYNTH) \
	  VERILOG_FILES="$$(LC_ALL=C ls $(foreach folder,$(R11_FOLDERS_ctp_quad),$(R11_CHECK_SOURCE)/rtl/$(folder)/*.sv) | tr '\n' ' ')" \
	  floorplan)
	$(call flow_make,ctp_quad,FLOW_VARIANT=$(R11_CHECK_SYNTH) do-3_1_place_gp_skip_io)

check-utilization-r1_1: ctp_quad-r1_1-placement-start
	$(MAKE) --no-print-directory check-utilization UTILIZATION_ODB=$(R11_UTILIZATION_ODB)

# STRICT ANTENNA DECK
.PHONY: antenna-strict-r1_1
antenna-strict-r1_1:
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(call r11_results,ctp_top,$(R11_CHECK_TOP))/6_final.gds \
	  ANTENNA_DIR=$(R11_CHECK_OUTPUT)/antenna

# HAND-OFF VIEWS
# Sign-off of release 1.1 writes each level's record under R11_SIGNOFF, as release 1.0 does under
# build/signoff.
R11_SIGNOFF = $(FLOW_BUILD)/signoff/release-1.1
.PHONY: handoff-r1_1
handoff-r1_1:
	$(MAKE) --no-print-directory handoff HANDOFF=$(R11_CHECK_OUTPUT)/handoff HANDOFF_EXTRACTION=$(R11_SIGNOFF)/handoff \
	  HANDOFF_SIGNOFF=$(R11_SIGNOFF) HANDOFF_ABSTRACT=$(R11_CHECK_VIEWS) HANDOFF_FLAT=$(R11_CHECK_OUTPUT)/flat \
	  HANDOFF_QUAD_FINAL=$(call r11_results,ctp_quad,$(R11_CHECK_QUAD)) \
	  HANDOFF_TOP_FINAL=$(call r11_results,ctp_top,$(R11_CHECK_TOP)) \
	  HANDOFF_QUAD_SYNTH=$(call r11_results,ctp_quad,$(R11_CHECK_SYNTH))/1_2_yosys.v \
	  HANDOFF_TOP_SYNTH=$(call r11_results,ctp_top,$(R11_CHECK_SYNTH))/1_2_yosys.v \
	  HANDOFF_CONFIGURATION_ctp_quad=signoff/ctp_quad_r1_1.toml HANDOFF_CONFIGURATION_ctp_top=signoff/ctp_top_r1_1.toml
