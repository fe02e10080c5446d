CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CHECKS_PROJECT)/build
QUAD_RESULTS ?= $(FLOW_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/base
TOP_RESULTS ?= $(FLOW_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/base
QUAD_FINAL_RESULTS ?= $(FLOW_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/eco
TOP_FINAL_RESULTS ?= $(FLOW_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/eco
PYTHON_EXE ?= python3
CHECKS_DIR = $(FLOW_BUILD)/checks
CHECKS_OPENROAD = openroad -exit -no_init -threads 4

# INPUTS
UTILIZATION_ODB ?= $(QUAD_RESULTS)/3_1_place_gp_skip_io.odb
CHANNELS_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
QUAD_GDS ?= $(QUAD_FINAL_RESULTS)/6_final.gds
TOP_GDS ?= $(TOP_FINAL_RESULTS)/6_final.gds
TOP_FLOORPLAN_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
TM2_LAYER_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
PARTITION_VIEWS ?= $(FLOW_BUILD)/ctp_top/abstract
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef) \
	$(PARTITION_VIEWS)/ctp_quad.lef

check_tm2 = $(PYTHON_EXE) scripts/check_tm2_spacing.py --layer-map $(TM2_LAYER_MAP)

.PHONY: check-utilization check-channels check-tm2-ctp_quad check-tm2-ctp_top check-tm2-ctp_top-floorplan
check-utilization:
	cd $(CHECKS_PROJECT) && QUAD_ODB=$(UTILIZATION_ODB) $(CHECKS_OPENROAD) scripts/check_utilization.tcl

check-channels:
	cd $(CHECKS_PROJECT) && TOP_ODB=$(CHANNELS_ODB) $(CHECKS_OPENROAD) scripts/check_channels.tcl

# The partition has no TopMetal2 of its own, so an empty layer passes there and fails at the top.
check-tm2-ctp_quad:
	cd $(CHECKS_PROJECT) && $(check_tm2) --top ctp_quad $(QUAD_GDS)

check-tm2-ctp_top:
	cd $(CHECKS_PROJECT) && $(check_tm2) --top ctp_top --require-metal $(TOP_GDS)

# Until the top is routed, its supply grid is checked on a GDS written from the floorplan database.
check-tm2-ctp_top-floorplan:
	mkdir -p $(CHECKS_DIR)
	cd $(CHECKS_PROJECT) && ODB=$(TOP_FLOORPLAN_ODB) DEF=$(CHECKS_DIR)/top_floorplan.def \
	  $(CHECKS_OPENROAD) scripts/write_def.tcl > $(CHECKS_DIR)/top_floorplan_def.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/top_floorplan_def.log; exit 1; }
	cd $(CHECKS_PROJECT) && $(PYTHON_EXE) scripts/floorplan_gds.py $(CHECKS_DIR)/top_floorplan.def \
	  $(TM2_LAYER_MAP) $(CHECKS_DIR)/top_floorplan.gds $(TOP_LEFS)
	cd $(CHECKS_PROJECT) && $(check_tm2) --top ctp_top --require-metal $(CHECKS_DIR)/top_floorplan.gds

# SETTINGS CLEAR
# With the register reset's gate stage low, every register setting's data input is its reset value
# and the clock gates ahead of the settings are open, by constant propagation through the top's final
# netlist (the plan, RTL freeze). The test holds the core reset's stage low instead, which must fail.
SETTINGS_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_BUILD)/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PARTITION_VIEWS)/ctp_quad_slow.lib
check_settings = ODB=$(TOP_FINAL_RESULTS)/6_final.odb LIBERTY="$(SETTINGS_LIBERTY)" $(1) \
	$(CHECKS_OPENROAD) scripts/check_settings_clear.tcl
.PHONY: check-settings-clear check-settings-clear-test
check-settings-clear:
	mkdir -p $(CHECKS_DIR)
	cd $(CHECKS_PROJECT) && $(call check_settings,) > $(CHECKS_DIR)/settings_clear.log 2>&1; status=$$?; \
	  grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(CHECKS_DIR)/settings_clear.log; \
	  [ $$status -eq 0 ] && grep -q '^check_settings_clear: clean' $(CHECKS_DIR)/settings_clear.log

check-settings-clear-test:
	mkdir -p $(CHECKS_DIR)
	$(call expect_failure,settings_clear,$(call check_settings,CLEAR_PIN='u_core_reset.stage2$$_DFF_P_/Q'),$(CHECKS_DIR)/settings_clear_core.log)
	grep -q 'setting data inputs not at their reset value' $(CHECKS_DIR)/settings_clear_core.log

# BAD-INPUT PROOFS
# A proof passes only when the check exits non-zero with its own failure line, so that a crash
# does not count as a caught defect.
expect_failure = cd $(CHECKS_PROJECT) && if $(2) > $(3) 2>&1; then \
	  cat $(3); echo "check_$(1) passed a bad input"; exit 1; fi; \
	cat $(3); grep -q '^check_$(1): fail' $(3) || { echo "check_$(1) stopped without its failure line"; exit 1; }

.PHONY: checks-test checks-test-utilization checks-test-channels checks-test-tm2 checks-test-missing
checks-test: checks-test-utilization checks-test-channels checks-test-tm2 checks-test-missing

checks-test-utilization:
	mkdir -p $(CHECKS_DIR)
	cd $(CHECKS_PROJECT) && QUAD_ODB=$(UTILIZATION_ODB) BROKEN_ODB=$(CHECKS_DIR)/shrunk_core.odb \
	  $(CHECKS_OPENROAD) tests/cases/shrink_core.tcl
	$(call expect_failure,utilization,QUAD_ODB=$(CHECKS_DIR)/shrunk_core.odb $(CHECKS_OPENROAD) scripts/check_utilization.tcl,$(CHECKS_DIR)/shrunk_core.log)

checks-test-channels:
	mkdir -p $(CHECKS_DIR)
	cd $(CHECKS_PROJECT) && TOP_ODB=$(CHANNELS_ODB) BROKEN_ODB=$(CHECKS_DIR)/wide_channel.odb \
	  $(CHECKS_OPENROAD) tests/cases/widen_channel.tcl
	$(call expect_failure,channels,TOP_ODB=$(CHECKS_DIR)/wide_channel.odb $(CHECKS_OPENROAD) scripts/check_channels.tcl,$(CHECKS_DIR)/wide_channel.log)

# Every failing layout must fail on its own, and the passing one, with lines at each limit, must pass.
TM2_CASES = wide_beside_thin limits ring hierarchy
checks-test-tm2:
	cd $(CHECKS_PROJECT) && $(PYTHON_EXE) tests/cases/tm2_lines.py $(CHECKS_DIR)/tm2
	cd $(CHECKS_PROJECT) && $(check_tm2) --require-metal $(CHECKS_DIR)/tm2/tm2_pass.gds
	$(foreach case,$(TM2_CASES),$(call expect_failure,tm2_spacing,$(check_tm2) $(CHECKS_DIR)/tm2/tm2_fail_$(case).gds,$(CHECKS_DIR)/tm2/tm2_fail_$(case).log);)

checks-test-missing:
	mkdir -p $(CHECKS_DIR)
	$(call expect_failure,utilization,QUAD_ODB=$(CHECKS_DIR)/missing.odb $(CHECKS_OPENROAD) scripts/check_utilization.tcl,$(CHECKS_DIR)/missing_utilization.log)
	$(call expect_failure,channels,TOP_ODB=$(CHECKS_DIR)/missing.odb $(CHECKS_OPENROAD) scripts/check_channels.tcl,$(CHECKS_DIR)/missing_channels.log)
	$(call expect_failure,tm2_spacing,$(check_tm2) $(CHECKS_DIR)/missing.gds,$(CHECKS_DIR)/missing_tm2.log)

# CELL CLASSES
# The final databases' placed cells by what put them there (plan, Ring depth).
.PHONY: cell-classes
cell-classes:
	mkdir -p $(CHECKS_DIR)
	cd $(CHECKS_PROJECT) && ODB=$(QUAD_FINAL_RESULTS)/6_final.odb $(CHECKS_OPENROAD) scripts/cell_classes.tcl \
	  > $(CHECKS_DIR)/cell_classes_ctp_quad.txt 2>&1 || { tail -n 5 $(CHECKS_DIR)/cell_classes_ctp_quad.txt; exit 1; }
	cd $(CHECKS_PROJECT) && ODB=$(TOP_FINAL_RESULTS)/6_final.odb $(CHECKS_OPENROAD) scripts/cell_classes.tcl \
	  > $(CHECKS_DIR)/cell_classes_ctp_top.txt 2>&1 || { tail -n 5 $(CHECKS_DIR)/cell_classes_ctp_top.txt; exit 1; }
	grep -v '^\[\|^OpenROAD\|^Features\|^license' $(CHECKS_DIR)/cell_classes_ctp_quad.txt $(CHECKS_DIR)/cell_classes_ctp_top.txt
