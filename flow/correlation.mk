CORRELATION_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
CORRELATION_PROJECT := $(abspath $(dir $(CORRELATION_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow
CORRELATION_BUILD ?= $(CORRELATION_PROJECT)/build
CORRELATION_DIR ?= $(CORRELATION_BUILD)/correlation
CORRELATION_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CORRELATION_SRAM = $(CORRELATION_BUILD)/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist
CORRELATION_ABSTRACT ?= $(CORRELATION_BUILD)/ctp_top/abstract
CORRELATION_RC ?= $(CORRELATION_PLATFORM)/setRC.tcl
CORRELATION_THREADS = 2
CORRELATION_JOBS = 2
CORRELATION_LEVELS = ctp_quad ctp_top
PYTHON_EXE ?= python3

# INPUTS
# The final databases are those of the timing ECO, and the extractions are sign-off's of them.
correlation_results = $(CORRELATION_BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco
correlation_signoff = $(CORRELATION_BUILD)/signoff/$(1)/parasitics
CORRELATION_LIBERTY_SLOW_ctp_quad = $(CORRELATION_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CORRELATION_SRAM)_slow_1p08V_125C.lib
CORRELATION_LIBERTY_FAST_ctp_quad = $(CORRELATION_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(CORRELATION_SRAM)_fast_1p32V_m55C.lib
CORRELATION_LIBERTY_SLOW_ctp_top = $(CORRELATION_LIBERTY_SLOW_ctp_quad) $(CORRELATION_ABSTRACT)/ctp_quad_slow.lib
CORRELATION_LIBERTY_FAST_ctp_top = $(CORRELATION_LIBERTY_FAST_ctp_quad) $(CORRELATION_ABSTRACT)/ctp_quad_fast.lib

# Global route takes each level's own layers and adjustments from its flow configuration.
correlation_config = $(shell awk '$$2 == "$(2)" { print $$4 }' $(CORRELATION_PROJECT)/flow/$(1)/config.mk)

# ONE SESSION FOR EACH LEVEL
# $(1) level, $(2) output folder, $(3) layer RC file
correlation_session = cd $(CORRELATION_PROJECT) && mkdir -p $(2) && CORRELATION_LEVEL=$(1) CORRELATION_OUT=$(2) \
	CORRELATION_ODB=$(call correlation_results,$(1))/6_final.odb CORRELATION_SDC=$(call correlation_results,$(1))/6_final.sdc \
	CORRELATION_RC=$(3) CORRELATION_FINAL_SPEF=$(call correlation_results,$(1))/6_final.spef \
	CORRELATION_SIGNOFF_SLOW=$(call correlation_signoff,$(1))/slow_1p08V_125C.spef \
	CORRELATION_SIGNOFF_FAST=$(call correlation_signoff,$(1))/fast_1p32V_m40C.spef \
	CORRELATION_LIBERTY_SLOW="$(CORRELATION_LIBERTY_SLOW_$(1))" CORRELATION_LIBERTY_FAST="$(CORRELATION_LIBERTY_FAST_$(1))" \
	CORRELATION_MIN_LAYER=$(call correlation_config,$(1),MIN_ROUTING_LAYER) \
	CORRELATION_MAX_LAYER=$(call correlation_config,$(1),MAX_ROUTING_LAYER) \
	CORRELATION_ADJUST_METAL2=$(call correlation_config,$(1),ROUTE_ADJUST_METAL2) \
	CORRELATION_ADJUST_METAL3=$(call correlation_config,$(1),ROUTE_ADJUST_METAL3) \
	openroad -exit -no_init -no_splash -threads $(CORRELATION_THREADS) scripts/correlate_parasitics.tcl > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; exit 1; }; \
	grep -q '^correlate_parasitics: done' $(2).log || { tail -n 20 $(2).log; exit 1; }

# $(1) level, $(2) session folder, $(3) layer RC file, $(4) table
correlation_compare = cd $(CORRELATION_PROJECT) && $(PYTHON_EXE) scripts/correlate_parasitics.py --level $(1) \
	--session $(2) --final $(call correlation_results,$(1))/6_final.spef \
	--signoff $(call correlation_signoff,$(1))/slow_1p08V_125C.spef --rc $(3) --out $(4)

correlation_tables = $(foreach level,$(CORRELATION_LEVELS),--$(2) $(CORRELATION_DIR)/$(1)$(level).json)

.PHONY: parasitics-correlation parasitics-correlation-test correlation-sessions correlation-check \
	$(addprefix correlation-,$(CORRELATION_LEVELS)) $(addprefix correlation-check-,$(CORRELATION_LEVELS))

# The flow's layer RC first. A first proposal from its tables is timed again, which sets the wire
# resistance of the placement estimate, and the final proposal is timed once more to show how close
# the estimates come with it.
parasitics-correlation: $(CORRELATION_LIBERTY_SLOW_ctp_top) $(CORRELATION_LIBERTY_FAST_ctp_top)
	$(MAKE) --no-print-directory -f $(CORRELATION_MAKEFILE) -j $(CORRELATION_JOBS) correlation-sessions
	cd $(CORRELATION_PROJECT) && $(PYTHON_EXE) scripts/correlate_parasitics.py --propose \
	  $(call correlation_tables,,table) --rc $(CORRELATION_RC) --out $(CORRELATION_DIR)/setRC_first.tcl
	$(MAKE) --no-print-directory -f $(CORRELATION_MAKEFILE) -j $(CORRELATION_JOBS) correlation-check CORRELATION_PROPOSAL=first
	cd $(CORRELATION_PROJECT) && $(PYTHON_EXE) scripts/correlate_parasitics.py --propose \
	  $(call correlation_tables,,table) $(call correlation_tables,first/,check) \
	  --rc $(CORRELATION_RC) --out $(CORRELATION_DIR)/setRC_slow.tcl
	$(MAKE) --no-print-directory -f $(CORRELATION_MAKEFILE) -j $(CORRELATION_JOBS) correlation-check CORRELATION_PROPOSAL=slow
	cd $(CORRELATION_PROJECT) && $(PYTHON_EXE) scripts/correlate_parasitics.py --summary \
	  $(call correlation_tables,,table) $(call correlation_tables,first/,table) $(call correlation_tables,slow/,table) \
	  --out $(CORRELATION_DIR)/summary.txt
	cat $(CORRELATION_DIR)/summary.txt

correlation-sessions: $(addprefix correlation-,$(CORRELATION_LEVELS))
correlation-check: $(addprefix correlation-check-,$(CORRELATION_LEVELS))

define correlation_level
correlation-$(1):
	rm -rf $(CORRELATION_DIR)/$(1)
	$$(call correlation_session,$(1),$(CORRELATION_DIR)/$(1),$(CORRELATION_RC))
	$$(call correlation_compare,$(1),$(CORRELATION_DIR)/$(1),$(CORRELATION_RC),$(CORRELATION_DIR)/$(1).json)

correlation-check-$(1):
	rm -rf $(CORRELATION_DIR)/$$(CORRELATION_PROPOSAL)/$(1)
	$$(call correlation_session,$(1),$(CORRELATION_DIR)/$$(CORRELATION_PROPOSAL)/$(1),$(CORRELATION_DIR)/setRC_$$(CORRELATION_PROPOSAL).tcl)
	$$(call correlation_compare,$(1),$(CORRELATION_DIR)/$$(CORRELATION_PROPOSAL)/$(1),$(CORRELATION_DIR)/setRC_$$(CORRELATION_PROPOSAL).tcl,$(CORRELATION_DIR)/$$(CORRELATION_PROPOSAL)/$(1).json)
endef
$(foreach level,$(CORRELATION_LEVELS),$(eval $(call correlation_level,$(level))))

# BAD-INPUT PROOF
# The partition's session against the top's extraction must stop with the comparison's own
# failure line, because the nets do not match.
parasitics-correlation-test:
	test -f $(CORRELATION_DIR)/ctp_quad/placement_slow.spef || $(MAKE) --no-print-directory -f $(CORRELATION_MAKEFILE) correlation-ctp_quad
	mkdir -p $(CORRELATION_DIR)/test
	cd $(CORRELATION_PROJECT) && if $(PYTHON_EXE) scripts/correlate_parasitics.py --level ctp_quad \
	  --session $(CORRELATION_DIR)/ctp_quad --final $(call correlation_results,ctp_quad)/6_final.spef \
	  --signoff $(call correlation_signoff,ctp_top)/slow_1p08V_125C.spef --rc $(CORRELATION_RC) \
	  --out $(CORRELATION_DIR)/test/mismatch.json > $(CORRELATION_DIR)/test/mismatch.log 2>&1; then \
	  cat $(CORRELATION_DIR)/test/mismatch.log; echo "correlate_parasitics passed a foreign extraction"; exit 1; fi; \
	tail -n 3 $(CORRELATION_DIR)/test/mismatch.log; \
	grep -q '^correlate_parasitics: fail, .*match' $(CORRELATION_DIR)/test/mismatch.log \
	  || { echo "correlate_parasitics stopped without its failure line"; exit 1; }
