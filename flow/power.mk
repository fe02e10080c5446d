POWER_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_TOP_ODB ?= build/ctp_top/results/ihp-sg13g2/ctp_top/eco/6_final.odb
POWER_QUAD_ODB ?= build/ctp_quad/results/ihp-sg13g2/ctp_quad/eco/6_final.odb
POWER_DIR ?= build/power

# $(1) top database, $(2) partition database, $(3) top fragment, $(4) partition fragment, $(5) log
power_sources = TOP_ODB=$(1) QUAD_ODB=$(2) TOP_SOURCES=$(3) QUAD_SOURCES=$(4) \
	openroad -exit -no_init -no_splash -threads 1 scripts/power_sources.tcl > $(5) 2>&1

.PHONY: power-sources power-sources-test

# SUPPLY FEED POINTS
# Both fragments are written to the build folder first and copied only after a clean run.
power-sources:
	cd $(POWER_PROJECT) && mkdir -p $(POWER_DIR) && \
	  { $(call power_sources,$(POWER_TOP_ODB),$(POWER_QUAD_ODB),$(POWER_DIR)/ctp_top.sources.toml,$(POWER_DIR)/ctp_quad.sources.toml,$(POWER_DIR)/power_sources.log) \
	    || { tail -n 20 $(POWER_DIR)/power_sources.log; exit 1; }; } && \
	  grep -q '^power_sources: done' $(POWER_DIR)/power_sources.log && \
	  cp $(POWER_DIR)/ctp_top.sources.toml $(POWER_DIR)/ctp_quad.sources.toml signoff/ && \
	  grep -v '^power_sources: done' $(POWER_DIR)/power_sources.log | grep 'feed points'

# BAD-INPUT PROOF
# A database path that does not exist, and a top database without a power grid, must each stop
# the script with its failure line and leave no fragment behind.
POWER_UNPOWERED_ODB ?= build/ctp_top/results/ihp-sg13g2/ctp_top/base/1_synth.odb
power-sources-test:
	cd $(POWER_PROJECT) && rm -rf $(POWER_DIR)/test && mkdir -p $(POWER_DIR)/test && \
	status=0; \
	for case in missing:tests/cases/no_such_top.odb unpowered:$(POWER_UNPOWERED_ODB); do \
	  name=$${case%%:*}; top=$${case#*:}; \
	  if $(call power_sources,$$top,$(POWER_QUAD_ODB),$(POWER_DIR)/test/$$name.top.toml,$(POWER_DIR)/test/$$name.quad.toml,$(POWER_DIR)/test/$$name.log); then \
	    echo "power_sources passed the $$name case"; status=1; continue; \
	  fi; \
	  grep '^power_sources: fail, ' $(POWER_DIR)/test/$$name.log \
	    || { echo "power_sources stopped without its failure line in the $$name case"; status=1; }; \
	  if ls $(POWER_DIR)/test/$$name.*.toml > /dev/null 2>&1; then \
	    echo "power_sources left a fragment in the $$name case"; status=1; \
	  fi; \
	done; \
	exit $$status
