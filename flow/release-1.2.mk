# RELEASE 1.2
# The ID change of release 1.2 is a metal-only ECO on the signed-off databases of release 1.1, which
# the flow above still builds. The RTL and bench change is the patch eco/release-1.2.patch, applied
# to a copy of the release 1.1 sources.
R12_DIR = $(FLOW_BUILD)/release-1.2
R12_SOURCE = $(R12_DIR)/src
R12_PATCH = $(FLOW_PROJECT)/eco/release-1.2.patch
R12_VIEWS = $(FLOW_BUILD)/ctp_top/abstract_r1_2
r12_results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(2)

.PHONY: release-1.2-source
release-1.2-source:
	test -d $(R11_SOURCE)/rtl || $(MAKE) --no-print-directory release-1.1-source
	rm -rf $(R12_SOURCE)
	mkdir -p $(R12_SOURCE)
	cp -r $(R11_SOURCE)/rtl $(R11_SOURCE)/model $(R11_SOURCE)/tb $(R12_SOURCE)/
	patch -s -d $(R12_SOURCE) -p1 < $(R12_PATCH)

# SYNTHESIS
# Only the top's RTL changes. Its new netlist, from the top's own synthesis script on the partition's
# views of release 1.2, is what sign-off's equivalence check compares the changed layout with.
.PHONY: ctp_top-r1_2-synth
ctp_top-r1_2-synth: sram-views
	test -d $(R12_SOURCE)/rtl || $(MAKE) --no-print-directory release-1.2-source
	$(call flow_make,ctp_top,FLOW_VARIANT=r1_2_synth ABSTRACT_DIR=$(R12_VIEWS) \
	  PARTITION_GDS=$(call r12_results,ctp_quad,r1_2)/6_final.gds \
	  VERILOG_FILES="$$(LC_ALL=C ls $(foreach folder,common quad top,$(R12_SOURCE)/rtl/$(folder)/*.sv) | tr '\n' ' ')" synth)

# METAL-ONLY CHANGE
# $(1) level. The change file flow/LEVEL/r1_2_change.tcl runs on the level's release 1.1 database
# (flow/scripts/metal_eco.tcl), and the flow's final report and GDS steps follow in the variant r1_2.
r12_args_ctp_quad =
r12_args_ctp_top = ABSTRACT_DIR=$(R12_VIEWS) PARTITION_GDS=$(call r12_results,ctp_quad,r1_2)/6_final.gds
r12_change = $(call flow_make,$(1),FLOW_VARIANT=r1_2 $(r12_args_$(1)) ECO_ODB=$(call r12_results,$(1),r1_1)/6_final.odb \
	  ECO_CHANGE_TCL=$(FLOW_DIR)/$(1)/r1_2_change.tcl RUN_SCRIPT=$(FLOW_DIR)/scripts/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_metal_eco run) && \
	test -f $(call r12_results,$(1),r1_2)/6_1_fill.odb && \
	$(call flow_make,$(1),FLOW_VARIANT=r1_2 $(r12_args_$(1)) do-6_report do-gds) && \
	cp $(call r12_results,$(1),r1_2)/6_1_fill.sdc $(call r12_results,$(1),r1_2)/6_final.sdc

.PHONY: ctp_quad-r1_2 ctp_top-r1_2 ctp_top-abstract-r1_2
ctp_quad-r1_2: sram-views
	rm -rf $(call r12_results,ctp_quad,r1_2)
	$(call r12_change,ctp_quad)

ctp_top-r1_2: sram-views
	rm -rf $(call r12_results,ctp_top,r1_2)
	$(call r12_change,ctp_top)

# PARTITION VIEWS OF RELEASE 1.2
# One session for each corner, from the changed partition with its sign-off parasitics.
ctp_top-abstract-r1_2:
	$(call release_views,r1_2)

# BENCH OF RELEASE 1.2
# The patched bench on the patched RTL, and the same bench on the release 1.1 RTL, where its AXI
# run must fail on the ID reads, since that RTL still reads 0x43545001.
.PHONY: release-1.2-sim release-1.2-id-on-1.1
release-1.2-sim: release-1.1-source release-1.2-source
	$(MAKE) --no-print-directory -C $(R12_SOURCE) -f tb/sim.mk sim SIM_BUILD=$(R12_DIR)/bench

release-1.2-id-on-1.1: release-1.1-source release-1.2-source
	rm -rf $(R12_DIR)/on-1.1
	mkdir -p $(R12_DIR)/on-1.1
	cp -r $(R11_SOURCE)/rtl $(R12_DIR)/on-1.1/
	cp -r $(R12_SOURCE)/model $(R12_SOURCE)/tb $(R12_DIR)/on-1.1/
	$(MAKE) --no-print-directory -C $(R12_DIR)/on-1.1 -f tb/sim.mk sim-build SIM_BUILD=$(R12_DIR)/on-1.1/bench
	$(R12_DIR)/on-1.1/bench/obj/Vctp_top_tb +test=axi +period_ns=7.5 > $(R12_DIR)/on-1.1/axi.log 2>&1 || true
	grep -E 'register 000 reads 43545001|ID' $(R12_DIR)/on-1.1/axi.log | head -n 5
	grep -q '^BENCH FAIL' $(R12_DIR)/on-1.1/axi.log || { echo "the 1.2 bench passed the release 1.1 RTL"; exit 1; }
	grep -q 'reads 43545001, expected 43545002' $(R12_DIR)/on-1.1/axi.log \
	  || { echo "the 1.2 bench failed the release 1.1 RTL, but not on its ID"; exit 1; }

# OWN CHECKS OF RELEASE 1.2
# The checks of release 1.1 on the 1.2 pair, in folders of their own. The partition's netlist and
# placement start are release 1.1's. The four-state simulation runs the final netlists of both
# levels, spare cells included, so that it also covers the spare gates that the change took from
# their ties.
R12_CHECK_SETTINGS = R11_CHECK_QUAD=r1_2 R11_CHECK_TOP=r1_2 R11_CHECK_SYNTH=r1_1_synth \
	R11_CHECK_VIEWS=$(R12_VIEWS) R11_CHECK_OUTPUT=$(R12_DIR) R11_CHECK_NAME=r1_2 \
	R11_CHECK_FOURSTATE_QUAD=$(call r12_results,ctp_quad,r1_2)/6_final.v \
	R11_CHECK_FOURSTATE_TOP=$(call r12_results,ctp_top,r1_2)/6_final.v
.PHONY: own-checks-r1_2 antenna-strict-r1_2 handoff-r1_2
own-checks-r1_2:
	$(MAKE) --no-print-directory own-checks-r1_1 $(R12_CHECK_SETTINGS)

# STRICT ANTENNA DECK
# On the partition's GDS and on the top's, which holds the four copies. Release 1.2 must leave no
# mark in either.
antenna-strict-r1_2:
	$(call release_antenna,$(R12_DIR),r1_2)

# HAND-OFF VIEWS
R12_SIGNOFF = $(FLOW_BUILD)/signoff/release-1.2
handoff-r1_2:
	$(call release_handoff,r1_2,$(R12_DIR),$(R12_SIGNOFF),r1_1_synth,r1_2_synth)

# SIGN-OFF OF RELEASE 1.2
# Each level's figures are recorded in one run, and the release bars, which compare with that
# record, are applied in a second. The top's DRC with the kit's extra rule decks runs alone, as a
# target of its own beside the rest.
.PHONY: signoff-r1_2-ctp_quad signoff-r1_2-ctp_top drc-extra-r1_2
# The benches run on the 1.2 sources, which a clean build has not written yet when the partition's
# sign-off starts.
signoff-r1_2-ctp_quad:
	test -d $(R12_SOURCE)/rtl || $(MAKE) --no-print-directory release-1.2-source
	$(call release_signoff,ctp_quad,r1_2,$(R12_SIGNOFF))

signoff-r1_2-ctp_top:
	test -d $(R12_SOURCE)/rtl || $(MAKE) --no-print-directory release-1.2-source
	$(call release_signoff,ctp_top,r1_2,$(R12_SIGNOFF))

drc-extra-r1_2:
	signoff run signoff/ctp_top_r1_2_extra.toml --only drc -j $(SIGNOFF_JOBS) --out $(R12_SIGNOFF)/ctp_top_extra_drc

# The change script must stop where the jump has no room and on a pin that holds another net than
# the change file states. $(1) level, $(2) case in tests/cases, $(3) the message it must stop with.
R12_TEST = $(R12_DIR)/metal-eco-test
r12_expect_stop = mkdir -p $(R12_TEST) && \
	if $(call flow_make,$(1),FLOW_VARIANT=r1_2_test $(r12_args_$(1)) ECO_ODB=$(call r12_results,$(1),r1_1)/6_final.odb \
	  ECO_CHANGE_TCL=$(FLOW_PROJECT)/tests/cases/$(2).tcl RUN_SCRIPT=$(FLOW_DIR)/scripts/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_metal_eco run) > $(R12_TEST)/$(2).log 2>&1; then \
	  echo "metal_eco.tcl took $(2)"; exit 1; fi; \
	grep '$(3)' $(R12_TEST)/$(2).log || { echo "metal_eco.tcl stopped on $(2) without $(3)"; exit 1; }
.PHONY: metal-eco-test
metal-eco-test: sram-views
	$(call r12_expect_stop,ctp_quad,r1_2_jump_blocked,FLW-1114)
	$(call r12_expect_stop,ctp_top,r1_2_wrong_pin,FLW-1104)
	rm -rf $(foreach level,$(LEVELS),$(call r12_results,$(level),r1_2_test))

# STAND-IN FOR THE TOP'S EXTRA-RULES DRC
# Sign-off runs the kit's extra rule decks flat, each on one thread, and on the 1.2 top two of them
# did not finish (signoff/pending). In their place, the kit's own runner in its default deep mode runs
# the full deck (main and extra rules; density off, as in sign-off) on the 1.2 top GDS, four tables at
# a time, and fails on any marker (scripts/kit_drc_deep.sh). Off-grid checks are left out: in deep mode
# they mark the pin boxes inside the kit's SRAM cell RM_IHPSG13_1P_BLDRV (1 nm off the 5 nm grid),
# which sign-off takes as a black box; sign-off's main deck checks the grid on the rest and passes.
# kit-drc-deep-test shows the script failing on a Metal1 line under the minimum width.
R12_KIT_DRC = $(R12_DIR)/kit_drc_deep
R12_KIT_DRC_TEST = $(R12_DIR)/kit-drc-deep-test
.PHONY: kit-drc-deep-r1_2 kit-drc-deep-test
kit-drc-deep-r1_2:
	PYTHON_EXE=$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/kit_drc_deep.sh \
	  $(call r12_results,ctp_top,r1_2)/6_final.gds ctp_top $(R12_KIT_DRC) --mp 4 --no_offgrid

kit-drc-deep-test:
	rm -rf $(R12_KIT_DRC_TEST) && mkdir -p $(R12_KIT_DRC_TEST)
	$(PYTHON_EXE) $(FLOW_PROJECT)/tests/cases/drc_narrow_metal1.py $(R12_KIT_DRC_TEST)/narrow_metal1.gds
	if PYTHON_EXE=$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/kit_drc_deep.sh $(R12_KIT_DRC_TEST)/narrow_metal1.gds \
	  narrow_metal1 $(R12_KIT_DRC_TEST)/out --table metal1 > $(R12_KIT_DRC_TEST)/run.log 2>&1; then \
	  cat $(R12_KIT_DRC_TEST)/run.log; echo "kit_drc_deep.sh passed a Metal1 line of 0.10 um"; exit 1; fi
	cat $(R12_KIT_DRC_TEST)/run.log
	grep -qx 'rule M1.a 1' $(R12_KIT_DRC_TEST)/run.log && grep -qx 'kit_drc_deep: fail, 1 markers' $(R12_KIT_DRC_TEST)/run.log \
	  || { echo "kit_drc_deep.sh stopped without the M1.a marker"; exit 1; }
