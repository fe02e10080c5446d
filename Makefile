SHELL := /bin/bash
export TMPDIR ?= /tmp
LEVELS = ctp_quad ctp_top
SIGNOFF_JOBS = 4

.PHONY: all model sim designs ci signoff signoff-1.0 signoff-1.1 early signoff-bench

all: sim

include model/Makefile.inc
include tb/sim.mk
include tb/fourstate.mk
include flow/flow.mk
include flow/scan.mk
include flow/checks.mk
include flow/flat.mk
include flow/correlation.mk
include flow/handoff.mk
include flow/power.mk
include flow/release.mk
include flow/release-1.2.mk
include flow/release-1.3.mk
include flow/release-checks.mk
include flow/antenna.mk
include eco/probes.mk

# DESIGN DESCRIPTIONS
designs:
	python3 scripts/design_json.py

# SIGN-OFF
signoff-bench:
	signoff run signoff/ctp_quad.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_ctp_quad
	signoff run signoff/ctp_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_ctp_top

early: ctp_quad-place ctp_top-synth
	signoff run signoff/ctp_quad.toml --early $(QUAD_PLACED) -j $(SIGNOFF_JOBS) --out build/signoff/early_ctp_quad
	signoff run signoff/ctp_top.toml --early build/ctp_top/results/ihp-sg13g2/ctp_top/base/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff/early_ctp_top

# RELEASE 1.0 BUILD
# Release 1.0 from a clean checkout: the partition to GDS, its views from the routed database,
# the top to GDS, then sign-off and the project's own checks. The partition's sign-off runs beside
# the top's layout, and the own checks beside the top's sign-off (4 + 8 threads at most). Every step
# runs, the step times go to build/logs/signoff.times, and the target fails at the end if any did.
QUAD_FINAL = $(QUAD_FINAL_RESULTS)/6_final.odb
OWN_CHECKS = scan-shift-ctp_quad scan-shift-ctp_top check-top-chains-test check-utilization check-channels \
	check-tm2-ctp_quad check-tm2-ctp_top check-settings-clear check-settings-clear-test fourstate flat-timing
SIGNOFF_TIMES = build/logs/signoff.times
.PHONY: layouts layouts-ctp_quad layouts-ctp_top own-checks
layouts: layouts-ctp_quad layouts-ctp_top

layouts-ctp_quad:
	$(MAKE) --no-print-directory $(foreach stage,$(FLOW_STAGES) eco,ctp_quad-$(stage))

layouts-ctp_top: layouts-ctp_quad
	$(MAKE) --no-print-directory ctp_top-abstract-final
	$(MAKE) --no-print-directory $(foreach stage,$(FLOW_STAGES) eco,ctp_top-$(stage))

own-checks:
	failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# timed: step name, command; appends the step's start, end and exit status to the times file.
timed = { start=$$(date +%s); $(2); code=$$?; \
	echo "$(1) $$(date -u -d @$$start +%FT%TZ) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start )) s exit $$code" >> $(SIGNOFF_TIMES); \
	exit $$code; }

signoff-1.0:
	mkdir -p build/logs
	echo "commit $$(git rev-parse HEAD) $$(date -u +%FT%TZ)" > $(SIGNOFF_TIMES)
	status=0; \
	( $(call timed,layouts-ctp_quad,$(MAKE) --no-print-directory layouts-ctp_quad) ) || exit 1; \
	( $(call timed,signoff-ctp_quad,signoff run signoff/ctp_quad.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/ctp_quad) ) \
	  > build/logs/signoff_ctp_quad.log 2>&1 & partition=$$!; \
	( $(call timed,layouts-ctp_top,$(MAKE) --no-print-directory ctp_top-abstract-final \
	  && $(MAKE) --no-print-directory $(foreach stage,$(FLOW_STAGES) eco,ctp_top-$(stage))) ) || status=1; \
	wait $$partition || status=1; \
	tail -n 3 build/logs/signoff_ctp_quad.log; \
	( $(call timed,signoff-ctp_top,signoff run signoff/ctp_top.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/ctp_top) ) \
	  > build/logs/signoff_ctp_top.log 2>&1 & top=$$!; \
	( $(call timed,own-checks,$(MAKE) --no-print-directory own-checks) ) || status=1; \
	wait $$top || status=1; \
	tail -n 3 build/logs/signoff_ctp_top.log; \
	( $(call timed,handoff,$(MAKE) --no-print-directory handoff) ) || status=1; \
	echo "end $$(date -u +%FT%TZ) status $$status" >> $(SIGNOFF_TIMES); \
	exit $$status

# RELEASE 1.1 BUILD
# The release 1.0 layouts are built as the start of the readout change, the partition's change runs
# beside the release 1.0 top, and the top's change follows on the new partition views. Sign-off
# records each level's figures in one run and applies the release bars, which compare with that
# record, in a second. Times go to the same file.
signoff-1.1:
	mkdir -p build/logs
	echo "commit $$(git rev-parse HEAD) $$(date -u +%FT%TZ)" > $(SIGNOFF_TIMES)
	$(MAKE) --no-print-directory release-1.1-source
	status=0; \
	( $(call timed,layouts-ctp_quad,$(MAKE) --no-print-directory layouts-ctp_quad) ) || exit 1; \
	( $(call timed,layouts-ctp_top,$(MAKE) --no-print-directory ctp_top-abstract-final \
	  && $(MAKE) --no-print-directory $(foreach stage,$(FLOW_STAGES) eco,ctp_top-$(stage))) ) \
	  > build/logs/layouts_ctp_top.log 2>&1 & top=$$!; \
	( $(call timed,r1_1-ctp_quad,$(MAKE) --no-print-directory ctp_quad-r1_1-layout ctp_top-abstract-r1_1) ) \
	  || status=1; \
	wait $$top || { tail -n 20 build/logs/layouts_ctp_top.log; exit 1; }; \
	[ $$status = 0 ] || exit 1; \
	( $(call timed,signoff-r1_1-ctp_quad,$(call release_signoff,ctp_quad,r1_1,$(R11_SIGNOFF))) ) > build/logs/signoff_r1_1_ctp_quad.log 2>&1 & partition=$$!; \
	( $(call timed,r1_1-ctp_top,$(MAKE) --no-print-directory ctp_top-r1_1-layout) ) || status=1; \
	wait $$partition || status=1; \
	tail -n 3 build/logs/signoff_r1_1_ctp_quad.log; \
	( $(call timed,signoff-r1_1-ctp_top,$(call release_signoff,ctp_top,r1_1,$(R11_SIGNOFF))) ) > build/logs/signoff_r1_1_ctp_top.log 2>&1 & top=$$!; \
	( $(call timed,own-checks-r1_1,$(MAKE) --no-print-directory own-checks-r1_1) ) || status=1; \
	( $(call timed,antenna-strict-r1_1,$(MAKE) --no-print-directory antenna-strict-r1_1) ) || status=1; \
	wait $$top || status=1; \
	tail -n 3 build/logs/signoff_r1_1_ctp_top.log; \
	( $(call timed,handoff-r1_1,$(MAKE) --no-print-directory handoff-r1_1) ) || status=1; \
	echo "end $$(date -u +%FT%TZ) status $$status" >> $(SIGNOFF_TIMES); \
	exit $$status

# RELEASE 1.3 BUILD
# The sources of releases 1.1 to 1.3 are written once, before any step runs beside another.
# Releases 1.0 to 1.2 are built as the starts, and the 1.1 and 1.2 databases are held to the
# checksums of the signed-off releases. The partition's 1.3 change, its timing rounds and
# views follow its 1.2 change, and its sign-off runs beside the top's 1.1 and 1.2 steps. The top's
# 1.3 database follows its 1.2 one, and its sign-off runs beside the own checks and the strict
# antenna deck. The top's DRC with the kit's extra rule decks is the target drc-extra-r1_3.
R11_QUAD_MD5 = d3d609b4c3b64ca7c4340d5c597a5ae5
R11_TOP_MD5 = e2b55a97fe8d6a02e9d2c908780be8b6
R12_QUAD_MD5 = ab1a3ec26f9eceb6908d03f4792af32b
R12_TOP_MD5 = 5dc37af86525acde2540cdb82ee29734
.PHONY: release-1.1-checksums release-1.2-checksums
release-1.1-checksums:
	echo "$(R11_QUAD_MD5)  $(call r11_results,ctp_quad,r1_1)/6_final.odb" | md5sum -c
	echo "$(R11_TOP_MD5)  $(call r11_results,ctp_top,r1_1)/6_final.odb" | md5sum -c

release-1.2-checksums:
	echo "$(R12_QUAD_MD5)  $(call r12_results,ctp_quad,r1_2)/6_final.odb" | md5sum -c
	echo "$(R12_TOP_MD5)  $(call r12_results,ctp_top,r1_2)/6_final.odb" | md5sum -c

signoff:
	mkdir -p build/logs
	echo "commit $$(git rev-parse HEAD) $$(date -u +%FT%TZ)" > $(SIGNOFF_TIMES)
	$(MAKE) --no-print-directory release-1.1-source release-1.2-source release-1.3-source
	status=0; \
	( $(call timed,layouts-ctp_quad,$(MAKE) --no-print-directory layouts-ctp_quad) ) || exit 1; \
	( $(call timed,layouts-ctp_top,$(MAKE) --no-print-directory ctp_top-abstract-final \
	  && $(MAKE) --no-print-directory $(foreach stage,$(FLOW_STAGES) eco,ctp_top-$(stage))) ) \
	  > build/logs/layouts_ctp_top.log 2>&1 & top=$$!; \
	( $(call timed,r1_1-ctp_quad,$(MAKE) --no-print-directory ctp_quad-r1_1-layout ctp_top-abstract-r1_1) ) \
	  || status=1; \
	( $(call timed,r1_2-ctp_quad,$(MAKE) --no-print-directory ctp_quad-r1_2 ctp_top-abstract-r1_2) ) || status=1; \
	( $(call timed,r1_3-ctp_quad,$(MAKE) --no-print-directory ctp_quad-r1_3-layout ctp_top-abstract-r1_3) ) || status=1; \
	wait $$top || { tail -n 20 build/logs/layouts_ctp_top.log; exit 1; }; \
	[ $$status = 0 ] || exit 1; \
	( $(call timed,signoff-r1_3-ctp_quad,$(MAKE) --no-print-directory signoff-r1_3-ctp_quad) ) \
	  > build/logs/signoff_r1_3_ctp_quad.log 2>&1 & partition=$$!; \
	( $(call timed,r1_1-ctp_top,$(MAKE) --no-print-directory ctp_top-r1_1-layout) ) || status=1; \
	( $(call timed,release-1.1-checksums,$(MAKE) --no-print-directory release-1.1-checksums) ) >> $(SIGNOFF_TIMES) 2>&1 \
	  || status=1; \
	( $(call timed,r1_2-ctp_top,$(MAKE) --no-print-directory ctp_top-r1_2-synth ctp_top-r1_2) ) || status=1; \
	( $(call timed,release-1.2-checksums,$(MAKE) --no-print-directory release-1.2-checksums) ) >> $(SIGNOFF_TIMES) 2>&1 \
	  || status=1; \
	( $(call timed,r1_3-ctp_top,$(MAKE) --no-print-directory ctp_top-r1_3) ) || status=1; \
	wait $$partition || status=1; \
	tail -n 3 build/logs/signoff_r1_3_ctp_quad.log; \
	( $(call timed,signoff-r1_3-ctp_top,$(MAKE) --no-print-directory signoff-r1_3-ctp_top) ) \
	  > build/logs/signoff_r1_3_ctp_top.log 2>&1 & top=$$!; \
	( $(call timed,own-checks-r1_3,$(MAKE) --no-print-directory own-checks-r1_3) ) || status=1; \
	( $(call timed,antenna-strict-r1_3,$(MAKE) --no-print-directory antenna-strict-r1_3) ) || status=1; \
	wait $$top || status=1; \
	tail -n 3 build/logs/signoff_r1_3_ctp_top.log; \
	( $(call timed,handoff-r1_3,$(MAKE) --no-print-directory handoff-r1_3) ) || status=1; \
	md5sum $(foreach level,$(LEVELS),$(call r13_results,$(level),r1_3)/6_final.odb $(call r13_results,$(level),r1_3)/6_final.gds) \
	  >> $(SIGNOFF_TIMES); \
	echo "end $$(date -u +%FT%TZ) status $$status" >> $(SIGNOFF_TIMES); \
	exit $$status

# LAYOUT PICTURES
# The picture of each level's final database, written by the OpenROAD viewer offscreen; the
# records in runs/ commit copies of these.
PICTURES ?= build/pictures
.PHONY: pictures
pictures:
	mkdir -p $(PICTURES)
	for level in ctp_quad ctp_top; do \
	  results=$$( [ $$level = ctp_quad ] && echo $(QUAD_FINAL_RESULTS) || echo $(TOP_FINAL_RESULTS) ); \
	  PICTURE_ODB=$$results/6_final.odb PICTURE=$(PICTURES)/$$level.png QT_QPA_PLATFORM=offscreen \
	    timeout 600 openroad -gui -no_init -threads 2 scripts/picture.tcl > $(PICTURES)/$$level.log 2>&1 \
	    && [ -s $(PICTURES)/$$level.png ] || { echo "no picture of $$level"; tail -n 20 $(PICTURES)/$$level.log; exit 1; }; \
	done

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# CI STEPS
QUAD_CI_ODB = $(QUAD_PLACED)
QUAD_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
TOP_SYNTH = build/ctp_top/results/ihp-sg13g2/ctp_top/base/1_2_yosys.v
check_flow = PLACED_ODB=$(1) SDC_FILE=$(2) LIBERTY="$(QUAD_LIBERTY)" openroad -exit -no_init -threads 4 scripts/check_flow.tcl 2>&1 | tee $(3); \
	! grep -E '\[(WARNING|ERROR) STA-' $(3) && grep -q '^check_flow: clean' $(3)

.PHONY: ci-quad-global-place ci-quad-check-flow ci-quad-check-flow-fails ci-quad-check-floorplan ci-quad-early ci-top-early
ci-quad-global-place: $(FLOW_SRAM_LIBS)
	$(call flow_make,ctp_quad,$(QUAD_CI_ODB))

ci-quad-check-flow:
	$(call check_flow,$(QUAD_CI_ODB),constraints/ctp_quad.sdc,build/ci/check_flow.log)

# The same check on a constraint file that names a missing port must fail.
ci-quad-check-flow-fails:
	mkdir -p build/ci
	cat constraints/ctp_quad.sdc tests/cases/missing_port.sdc > build/ci/missing_port.sdc
	if ( $(call check_flow,$(QUAD_CI_ODB),build/ci/missing_port.sdc,build/ci/check_flow_bad.log) ); then \
	  echo "check_flow passed a constraint that matches nothing"; exit 1; fi

ci-quad-check-floorplan:
	PLACED_ODB=$(QUAD_CI_ODB) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

ci-quad-early:
	signoff run signoff/ctp_quad.toml --early $(QUAD_CI_ODB) -j 4 --out build/signoff/early_ctp_quad

ci-top-early:
	signoff run signoff/ctp_top.toml --early $(TOP_SYNTH) -j 4 --out build/signoff/early_ctp_top

# PARTITION VIEWS FOR THE TOP
# One OpenROAD session for each corner, from the placed partition in CI and from the routed one,
# with its extracted parasitics, in the full build.
TOP_ABSTRACT = build/ctp_top/abstract
PARTITION_VIEW_ODB ?= $(QUAD_PLACED)
PARTITION_VIEW_SPEF = build/signoff/ctp_quad_views/parasitics
.PHONY: ctp_top-abstract ctp_top-abstract-final
ctp_top-abstract: $(FLOW_SRAM_LIBS)
	mkdir -p $(TOP_ABSTRACT)
	for corner in slow fast typ; do \
	  PARTITION_ODB=$(PARTITION_VIEW_ODB) CORNER=$$corner ABSTRACT_DIR=$(TOP_ABSTRACT) \
	    $(if $(PARTITION_SPEF_DIR),PARTITION_SPEF_DIR=$(PARTITION_SPEF_DIR)) \
	    openroad -exit -no_init -threads 4 flow/ctp_top/abstract.tcl > $(TOP_ABSTRACT)_$$corner.log 2>&1 \
	    || { tail -n 20 $(TOP_ABSTRACT)_$$corner.log; exit 1; }; \
	done

# From the final partition, with sign-off's parasitics of each corner.
ctp_top-abstract-final:
	signoff run signoff/ctp_quad.toml --only parasitics -j 4 --out build/signoff/ctp_quad_views
	$(MAKE) --no-print-directory ctp_top-abstract PARTITION_VIEW_ODB=$(QUAD_FINAL) PARTITION_SPEF_DIR=$(PARTITION_VIEW_SPEF)

# TOP GLOBAL ROUTE FOR THE BAND CUT
# The tree is built without insertion delay and without non-default rules, and the post-tree
# repairs are skipped: this route only measures the band over the event buffers (R8).
TOP_GRT_SETTINGS = SKIP_CTS_REPAIR_TIMING=1 SKIP_INCREMENTAL_REPAIR=1 \
	"CTS_ARGS=-sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8 -no_insertion_delay -apply_ndr none"
.PHONY: ctp_top-grt
ctp_top-grt: $(FLOW_SRAM_LIBS)
	$(call flow_make,ctp_top,$(TOP_GRT_SETTINGS) grt)
