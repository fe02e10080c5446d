FLAT_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLAT_PROJECT := $(abspath $(dir $(FLAT_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow
FLAT_BUILD ?= $(FLAT_PROJECT)/build
FLAT_DIR ?= $(FLAT_BUILD)/flat
FLAT_QUAD_RESULTS ?= $(FLAT_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/base
FLAT_TOP_RESULTS ?= $(FLAT_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/base

FLAT_QUAD_FINAL ?= $(FLAT_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/eco
FLAT_TOP_FINAL ?= $(FLAT_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/eco

# INPUTS
# The final databases are those of the timing ECO.
FLAT_QUAD_ODB ?= $(FLAT_QUAD_FINAL)/6_final.odb
FLAT_TOP_ODB ?= $(FLAT_TOP_FINAL)/6_final.odb
FLAT_QUAD_SPEF ?= $(FLAT_QUAD_FINAL)/6_final.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_FINAL)/6_final.spef
FLAT_SDC ?= $(FLAT_PROJECT)/constraints/ctp_top.sdc
FLAT_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM = $(FLAT_BUILD)/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist
FLAT_LIBERTY_slow ?= $(FLAT_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(FLAT_SRAM)_slow_1p08V_125C.lib
FLAT_LIBERTY_fast ?= $(FLAT_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(FLAT_SRAM)_fast_1p32V_m55C.lib

# Before routing, the mechanics run times the databases of earlier stages without parasitics.
FLAT_MECHANICS_QUAD_ODB ?= $(FLAT_QUAD_RESULTS)/4_cts.odb
FLAT_MECHANICS_TOP_ODB ?= $(FLAT_TOP_RESULTS)/3_place.odb

# SESSIONS
# Two sessions of two threads each run at a time.
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_THREADS = 2
FLAT_JOBS = 2
FLAT_PATHS = 10
FLAT_PARASITICS ?= spef
FLAT_NETLISTS = $(FLAT_DIR)/netlist
FLAT_OPENROAD = openroad -exit -no_init -threads $(FLAT_THREADS)
FLAT_SECTIONS = INPUTS ANNOTATION SUMMARY "WORST PATHS" "BOUNDARY PATHS" "CLOCK LATENCY" "PORT BUDGETS"

# flat_run: mode, corner, report folder, extra settings.
flat_run = cd $(FLAT_PROJECT) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" \
	FLAT_QUAD_NETLIST=$(FLAT_NETLISTS)/ctp_quad.v FLAT_TOP_NETLIST=$(FLAT_NETLISTS)/ctp_top.v \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_QUAD_SPEF="$(FLAT_QUAD_SPEF)" \
	FLAT_SDC=$(FLAT_SDC) FLAT_PATHS=$(FLAT_PATHS) FLAT_REPORTS=$(3) $(4) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-mechanics flat-sessions flat-timing-test flat-proofs $(addprefix flat-,$(FLAT_SESSIONS))

flat-timing: $(FLAT_LIBERTY_slow) $(FLAT_LIBERTY_fast)
	$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -j $(FLAT_JOBS) flat-sessions FLAT_PARASITICS=spef

flat-timing-mechanics: $(FLAT_LIBERTY_slow) $(FLAT_LIBERTY_fast)
	$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -j $(FLAT_JOBS) flat-sessions FLAT_PARASITICS=none \
	  FLAT_DIR=$(FLAT_DIR)/mechanics FLAT_QUAD_ODB=$(FLAT_MECHANICS_QUAD_ODB) FLAT_TOP_ODB=$(FLAT_MECHANICS_TOP_ODB)

# NETLISTS
# The top's netlist instantiates ctp_quad, which the partition's netlist defines.
$(FLAT_NETLISTS)/ctp_quad.v: $(FLAT_QUAD_ODB)
	mkdir -p $(@D)
	cd $(FLAT_PROJECT) && ODB=$< NETLIST=$@ $(FLAT_OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

$(FLAT_NETLISTS)/ctp_top.v: $(FLAT_TOP_ODB)
	mkdir -p $(@D)
	cd $(FLAT_PROJECT) && ODB=$< NETLIST=$@ $(FLAT_OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

# ONE SESSION FOR EACH MODE AND CORNER
# A session passes when the script ends with its done line and the report holds every section.
define flat_session
flat-$(1)_$(2): $(FLAT_NETLISTS)/ctp_quad.v $(FLAT_NETLISTS)/ctp_top.v
	rm -rf $(FLAT_DIR)/$(1)_$(2)
	mkdir -p $(FLAT_DIR)/$(1)_$(2)
	$$(call flat_run,$(1),$(2),$(FLAT_DIR)/$(1)_$(2)) > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }
	grep -q '^flat_timing: done' $(FLAT_DIR)/$(1)_$(2).log
	for title in $(FLAT_SECTIONS); do \
	  grep -qx "## $$$$title" $(FLAT_DIR)/$(1)_$(2)/flat_timing.rpt \
	    || { echo "flat_timing: $(1)_$(2) report has no section $$$$title"; exit 1; }; \
	done
	test -s $(FLAT_DIR)/$(1)_$(2)/summary.txt && test -s $(FLAT_DIR)/$(1)_$(2)/budgets.txt
	tail -n 1 $(FLAT_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# SUMMARY
# One table for the path groups and one for the partition budgets, from every session.
flat_groups = awk -F '\t' '{ printf "%-6s %-5s %14s %10s %10s %6s %10s %10s %6s\n", $$1, $$2, $$4, $$5, $$6, $$7, $$8, $$9, $$10 }'
flat_budgets = awk -F '\t' '{ printf "%-6s %-5s %14s %8s %-28s %8s %-28s\n", $$1, $$2, $$4, $$5, $$6, $$7, $$8 }'

flat-sessions: $(addprefix flat-,$(FLAT_SESSIONS))
	{ \
	  if [ "$(FLAT_PARASITICS)" = none ]; then \
	    echo "MECHANICS TEST WITHOUT PARASITICS: no figure here is a timing result."; \
	  else \
	    echo "Parasitics: $(FLAT_TOP_SPEF) and $(FLAT_QUAD_SPEF) on each copy, one nominal extraction at both corners."; \
	  fi; \
	  echo "Netlists from $(FLAT_TOP_ODB) and $(FLAT_QUAD_ODB)."; \
	  echo; \
	  echo "Slack by path group (ns; count is violating endpoints)"; \
	  printf '%-6s %-5s %14s %10s %10s %6s %10s %10s %6s\n' mode corner group setup_wns setup_tns count hold_wns hold_tns count; \
	  for session in $(FLAT_SESSIONS); do $(flat_groups) $(FLAT_DIR)/$$session/summary.txt; done; \
	  echo; \
	  echo "Partition port budget read-off, worst of the four copies (ns)"; \
	  printf '%-6s %-5s %14s %8s %-28s %8s %-28s\n' mode corner group max at min at; \
	  for session in $(FLAT_SESSIONS); do $(flat_budgets) $(FLAT_DIR)/$$session/budgets.txt; done; \
	  echo; \
	  echo "Sessions"; \
	  for session in $(FLAT_SESSIONS); do tail -n 1 $(FLAT_DIR)/$$session.log; done; \
	} > $(FLAT_DIR)/summary.txt
	cat $(FLAT_DIR)/summary.txt

# BAD-INPUT PROOFS
# Each run must stop with the script's own failure line: a crash or a missing tool proves nothing.
# The proofs take the mechanics run's databases, so they need no routed top, and the partition's
# own extraction for the copies that keep theirs.
flat_expect_failure = if $(2) > $(3) 2>&1; then \
	  cat $(3); echo "flat_timing passed $(1)"; exit 1; fi; \
	tail -n 3 $(3); grep -q '^flat_timing: fail, .*$(4)' $(3) \
	  || { echo "flat_timing stopped on $(1) without its failure line"; exit 1; }

FLAT_UNCONNECTED = $(call flat_run,func,slow,$(FLAT_DIR)/unconnected,FLAT_PARASITICS=none \
	FLAT_TOP_NETLIST=$(FLAT_DIR)/unconnected/ctp_top.v)
FLAT_MISSING_SPEF = $(call flat_run,func,slow,$(FLAT_DIR)/missing_spef,FLAT_PARASITICS=spef \
	FLAT_QUAD_SPEF="u_quad0=$(FLAT_QUAD_SPEF) u_quad1=$(FLAT_QUAD_SPEF) u_quad2=$(FLAT_DIR)/missing.spef u_quad3=$(FLAT_QUAD_SPEF)")

flat-timing-test:
	$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-proofs FLAT_DIR=$(FLAT_DIR)/test \
	  FLAT_QUAD_ODB=$(FLAT_MECHANICS_QUAD_ODB) FLAT_TOP_ODB=$(FLAT_MECHANICS_TOP_ODB)

flat-proofs: $(FLAT_NETLISTS)/ctp_quad.v $(FLAT_NETLISTS)/ctp_top.v $(FLAT_LIBERTY_slow) $(FLAT_QUAD_SPEF)
	cd $(FLAT_PROJECT) && TOP_ODB=$(FLAT_TOP_ODB) BROKEN_NETLIST=$(FLAT_DIR)/unconnected/ctp_top.v \
	  $(FLAT_OPENROAD) tests/cases/unconnected_partition.tcl > $(FLAT_DIR)/unconnected_netlist.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/unconnected_netlist.log; exit 1; }
	$(call flat_expect_failure,a partition copy without connections,$(FLAT_UNCONNECTED),$(FLAT_DIR)/unconnected.log,pins of u_quad2 meet no net)
	$(call flat_expect_failure,a partition copy without parasitics,$(FLAT_MISSING_SPEF),$(FLAT_DIR)/missing_spef.log,SPEF of u_quad2 .* not found)
