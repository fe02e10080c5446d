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
FLAT_SDC ?= $(FLAT_PROJECT)/constraints/ctp_top.sdc
FLAT_QUAD_SDC ?= $(FLAT_PROJECT)/constraints/ctp_quad.sdc
FLAT_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM = $(FLAT_BUILD)/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist
FLAT_LIBERTY_slow ?= $(FLAT_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(FLAT_SRAM)_slow_1p08V_125C.lib
FLAT_LIBERTY_fast ?= $(FLAT_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(FLAT_SRAM)_fast_1p32V_m55C.lib

# Before routing, the mechanics run times the databases of earlier stages without parasitics.
FLAT_MECHANICS_QUAD_ODB ?= $(FLAT_QUAD_RESULTS)/4_cts.odb
FLAT_MECHANICS_TOP_ODB ?= $(FLAT_TOP_RESULTS)/3_place.odb

# PARASITICS
# Sign-off extracts each level for each corner: maximum RC for the slow corner, minimum for the fast.
# It reads only the flow's own variants, so a result folder must be one of them. Every run has an
# output folder of its own because a run empties its folder first.
FLAT_SIGNOFF ?= $(FLAT_BUILD)/signoff
FLAT_QUAD_VARIANT = $(notdir $(FLAT_QUAD_FINAL))
FLAT_TOP_VARIANT = $(notdir $(FLAT_TOP_FINAL))
FLAT_QUAD_PARASITICS ?= $(FLAT_SIGNOFF)/ctp_quad_flat_parasitics/parasitics
FLAT_TOP_PARASITICS ?= $(FLAT_SIGNOFF)/ctp_top_flat_parasitics/parasitics
FLAT_SPEF_slow = slow_1p08V_125C.spef
FLAT_SPEF_fast = fast_1p32V_m40C.spef
FLAT_QUAD_SPEF_slow ?= $(FLAT_QUAD_PARASITICS)/$(FLAT_SPEF_slow)
FLAT_QUAD_SPEF_fast ?= $(FLAT_QUAD_PARASITICS)/$(FLAT_SPEF_fast)
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_slow)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_fast)
FLAT_CONFIGURATION_ctp_quad ?= signoff/ctp_quad.toml
FLAT_CONFIGURATION_ctp_top ?= signoff/ctp_top.toml

# flat_extract: level, variant, result folder, parasitics folder, extra settings.
flat_extract = test "$(realpath $(3))" = "$(realpath $(FLAT_PROJECT)/build/$(1)/results/ihp-sg13g2/$(1)/$(2))" \
	  || { echo "flat_timing: fail, $(3) is no variant of the flow's $(1) results, which sign-off reads"; exit 1; }; \
	mkdir -p $(FLAT_DIR) && cd $(FLAT_PROJECT) && signoff run $(FLAT_CONFIGURATION_$(1)) -D final=$(2) $(5) --only parasitics -j $(FLAT_THREADS) \
	  --out $(dir $(4)) > $(FLAT_DIR)/$(1)_parasitics.log 2>&1 || { tail -n 20 $(FLAT_DIR)/$(1)_parasitics.log; exit 1; }; \
	test -s $(4)/$(FLAT_SPEF_slow) && test -s $(4)/$(FLAT_SPEF_fast)

$(FLAT_QUAD_PARASITICS)/$(FLAT_SPEF_slow) $(FLAT_QUAD_PARASITICS)/$(FLAT_SPEF_fast) &: $(FLAT_QUAD_ODB)
	$(call flat_extract,ctp_quad,$(FLAT_QUAD_VARIANT),$(FLAT_QUAD_FINAL),$(FLAT_QUAD_PARASITICS))

$(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_slow) $(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_fast) &: $(FLAT_TOP_ODB)
	$(call flat_extract,ctp_top,$(FLAT_TOP_VARIANT),$(FLAT_TOP_FINAL),$(FLAT_TOP_PARASITICS),-D partition_variant=$(FLAT_QUAD_VARIANT))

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
FLAT_LATENCY_LIMIT = 0.15
FLAT_SECTIONS = INPUTS ANNOTATION SUMMARY "WORST PATHS" "BOUNDARY PATHS" "CLOCK LATENCY" "PORT REFERENCE" \
	"PORT BUDGETS" "RESET ASSERTION"
FLAT_TABLES = summary budgets latency reset

# flat_run: mode, corner, report folder, extra settings.
flat_run = cd $(FLAT_PROJECT) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" \
	FLAT_QUAD_NETLIST=$(FLAT_NETLISTS)/ctp_quad.v FLAT_TOP_NETLIST=$(FLAT_NETLISTS)/ctp_top.v \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_QUAD_SPEF="$(FLAT_QUAD_SPEF_$(2))" \
	FLAT_SDC=$(FLAT_SDC) FLAT_QUAD_SDC=$(FLAT_QUAD_SDC) FLAT_PATHS=$(FLAT_PATHS) FLAT_LATENCY_LIMIT=$(FLAT_LATENCY_LIMIT) \
	FLAT_REPORTS=$(3) $(4) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

# flat_check_report: report folder. A session's report must hold every section and its tables.
flat_check_report = for title in $(FLAT_SECTIONS); do \
	  grep -qx "\#\# $$title" $(1)/flat_timing.rpt \
	    || { echo "flat_timing: fail, $(1)/flat_timing.rpt has no section $$title"; exit 1; }; \
	done; \
	for table in $(FLAT_TABLES); do \
	  test -s $(1)/$$table.txt || { echo "flat_timing: fail, $(1) has no table $$table.txt"; exit 1; }; \
	done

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
flat_spefs = $(if $(filter spef,$(FLAT_PARASITICS)),$(FLAT_TOP_SPEF_$(1)) $(FLAT_QUAD_SPEF_$(1)))

define flat_session
flat-$(1)_$(2): $(FLAT_NETLISTS)/ctp_quad.v $(FLAT_NETLISTS)/ctp_top.v $(call flat_spefs,$(2))
	rm -rf $(FLAT_DIR)/$(1)_$(2)
	mkdir -p $(FLAT_DIR)/$(1)_$(2)
	$$(call flat_run,$(1),$(2),$(FLAT_DIR)/$(1)_$(2)) > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }
	grep -q '^flat_timing: done' $(FLAT_DIR)/$(1)_$(2).log
	$$(call flat_check_report,$(FLAT_DIR)/$(1)_$(2))
	tail -n 1 $(FLAT_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# SUMMARY
# The tables of every session, then each miss: negative slack, a port group over its partition
# budget or not timed, a copy's clock apart from the top's, and negative slack of a reset assertion.
flat_groups = awk -F '\t' '{ printf "%-6s %-5s %14s %10s %10s %6s %10s %10s %6s\n", $$1, $$2, $$4, $$5, $$6, $$7, $$8, $$9, $$10 }'
flat_budgets = awk -F '\t' '{ printf "%-6s %-5s %-14s %-8s %8s %7s  %-22s %8s %7s  %-22s %s\n", $$1, $$2, $$4, $$5, $$8, $$9, $$10, $$11, $$12, $$13, $$14 }'
flat_latency = awk -F '\t' '{ printf "%-6s %-5s %-9s %-8s %6s %7s %7s %7s %7s  %s\n", $$1, $$2, $$4, $$5, $$6, $$7, $$8, $$9, $$10, ($$11 == "-" ? "" : $$11) }'
flat_reset = awk -F '\t' '{ printf "%-6s %-5s %-20s %-11s %-9s %7s %6s %7s %9s %6s %9s %6s  %s\n", $$1, $$2, $$4, $$5, $$6, $$8, $$9, $$10, $$11, $$12, $$13, $$14, $$15 }'
flat_misses = awk -F '\t' ' \
	FILENAME ~ /summary.txt$$/ && $$4 == "all" && (($$5 != "none" && $$5 < 0) || ($$8 != "none" && $$8 < 0)) \
	  { printf "miss: %s %s, setup %s ns, hold %s ns\n", $$1, $$2, $$5, $$8 } \
	FILENAME ~ /budgets.txt$$/ && $$14 != "pass" \
	  { printf "miss: %s %s, %s at %s %s (late %s against %s, early %s against %s)\n", $$1, $$2, $$4, $$5, $$14, $$8, $$9, $$11, $$12 } \
	FILENAME ~ /latency.txt$$/ && $$11 != "-" \
	  { printf "miss: %s %s, %s at %s %s ns from the top, %s\n", $$1, $$2, $$4, $$5, $$10, $$11 } \
	FILENAME ~ /reset.txt$$/ && $$15 == "running" && (($$11 != "none" && $$11 < 0) || ($$13 != "none" && $$13 < 0)) \
	  { printf "miss: %s %s, reset assertion from %s to %s, setup %s ns, hold %s ns\n", $$1, $$2, $$4, $$6, $$11, $$13 }'

flat-sessions: $(addprefix flat-,$(FLAT_SESSIONS))
	{ \
	  if [ "$(FLAT_PARASITICS)" = none ]; then \
	    echo "MECHANICS TEST WITHOUT PARASITICS: no figure here is a timing result."; \
	  else \
	    echo "Parasitics from sign-off's extraction, one for each corner:"; \
	    for corner in $(FLAT_CORNERS); do \
	      echo "  $$corner: $(FLAT_TOP_PARASITICS)/$$corner*.spef and $(FLAT_QUAD_PARASITICS)/$$corner*.spef on each copy"; \
	    done; \
	  fi; \
	  echo "Netlists from $(FLAT_TOP_ODB) and $(FLAT_QUAD_ODB)."; \
	  echo; \
	  echo "Slack by path group (ns; count is violating endpoints)"; \
	  printf '%-6s %-5s %14s %10s %10s %6s %10s %10s %6s\n' mode corner group setup_wns setup_tns count hold_wns hold_tns count; \
	  for session in $(FLAT_SESSIONS); do $(flat_groups) $(FLAT_DIR)/$$session/summary.txt; done; \
	  echo; \
	  echo "Partition port groups against their budgets, from each copy's mean clock arrival (ns)"; \
	  printf '%-6s %-5s %-14s %-8s %8s %7s  %-22s %8s %7s  %-22s %s\n' mode corner group copy late budget at early budget at status; \
	  for session in $(FLAT_SESSIONS); do $(flat_budgets) $(FLAT_DIR)/$$session/budgets.txt; done; \
	  echo; \
	  echo "Clock latency of the registers (ns); a copy more than $(FLAT_LATENCY_LIMIT) ns from the top's mean is apart"; \
	  printf '%-6s %-5s %-9s %-8s %6s %7s %7s %7s %7s  %s\n' mode corner clock place count min mean max offset flag; \
	  for session in $(FLAT_SESSIONS); do $(flat_latency) $(FLAT_DIR)/$$session/latency.txt; done; \
	  echo; \
	  echo "Reset assertion through preset and clear arcs, into registers the synchronizer does not clear (ns);"; \
	  echo "only rows of a clock that keeps running in that reset count as misses"; \
	  printf '%-6s %-5s %-20s %-11s %-9s %7s %6s %7s %9s %6s %9s %6s  %s\n' mode corner synchronizer input clock cleared held outside setup miss hold miss domain; \
	  for session in $(FLAT_SESSIONS); do $(flat_reset) $(FLAT_DIR)/$$session/reset.txt; done; \
	  echo; \
	  echo "Sessions"; \
	  for session in $(FLAT_SESSIONS); do tail -n 1 $(FLAT_DIR)/$$session.log; done; \
	  echo; \
	  $(flat_misses) $(foreach session,$(FLAT_SESSIONS),$(foreach table,$(FLAT_TABLES),$(FLAT_DIR)/$(session)/$(table).txt)); \
	} > $(FLAT_DIR)/summary.txt
	cat $(FLAT_DIR)/summary.txt
	misses=$$(grep -c '^miss: ' $(FLAT_DIR)/summary.txt); \
	if [ "$(FLAT_PARASITICS)" = none ]; then echo "flat_timing: $$misses misses, not counted without parasitics"; exit 0; fi; \
	if [ $$misses -gt 0 ]; then echo "flat_timing: $$misses misses"; exit 1; fi; \
	echo "flat_timing: no misses"

# BAD-INPUT PROOFS
# Each run must stop with the script's own failure line: a crash or a missing tool proves nothing.
# The proofs take the mechanics run's databases, so they need no routed top. The SPEF checks stop
# before anything is read, so header-only files stand in for the extractions there.
flat_expect_failure = if $(2) > $(3) 2>&1; then \
	  cat $(3); echo "flat_timing passed $(1)"; exit 1; fi; \
	tail -n 3 $(3); grep -q '^flat_timing: fail, .*$(4)' $(3) \
	  || { echo "flat_timing stopped on $(1) without its failure line"; exit 1; }

FLAT_CASES = $(FLAT_PROJECT)/tests/cases
FLAT_UNCONNECTED = $(call flat_run,func,slow,$(FLAT_DIR)/unconnected,FLAT_PARASITICS=none \
	FLAT_TOP_NETLIST=$(FLAT_DIR)/unconnected/ctp_top.v)
FLAT_MISSING_SPEF = $(call flat_run,func,slow,$(FLAT_DIR)/missing_spef,FLAT_PARASITICS=spef \
	FLAT_TOP_SPEF=$(FLAT_CASES)/slow_top_header.spef FLAT_QUAD_SPEF="u_quad0=$(FLAT_CASES)/slow_quad_header.spef \
	u_quad1=$(FLAT_CASES)/slow_quad_header.spef u_quad2=$(FLAT_DIR)/missing.spef u_quad3=$(FLAT_CASES)/slow_quad_header.spef")
FLAT_MISSING_CORNER = $(call flat_run,func,fast,$(FLAT_DIR)/missing_corner,FLAT_PARASITICS=spef \
	FLAT_TOP_SPEF=$(FLAT_DIR)/slow_only/$(FLAT_SPEF_fast) FLAT_QUAD_SPEF=$(FLAT_CASES)/fast_quad_header.spef)
FLAT_WRONG_CORNER = $(call flat_run,func,slow,$(FLAT_DIR)/wrong_corner,FLAT_PARASITICS=spef \
	FLAT_TOP_SPEF=$(FLAT_CASES)/fast_quad_header.spef FLAT_QUAD_SPEF=$(FLAT_CASES)/slow_quad_header.spef)
FLAT_WRONG_LEVEL = $(call flat_run,func,slow,$(FLAT_DIR)/wrong_level,FLAT_PARASITICS=spef \
	FLAT_TOP_SPEF=$(FLAT_CASES)/slow_quad_header.spef FLAT_QUAD_SPEF=$(FLAT_CASES)/slow_quad_header.spef)

# One whole session without parasitics, on a partition budget that the links can't meet and with
# 1 ns of the core period left for setup. The top of the mechanics run has no clock tree yet, so the
# copies' clocks also stand apart from the top's, and its paths, the reset assertion's among them,
# miss by whole nanoseconds.
FLAT_TIGHT = $(FLAT_DIR)/tight_budget
FLAT_TIGHT_RUN = $(call flat_run,func,slow,$(FLAT_TIGHT),FLAT_PARASITICS=none FLAT_QUAD_SDC=$(FLAT_CASES)/tight_link_budget.sdc \
	FLAT_SDC=$(FLAT_CASES)/core_clock_uncertainty.sdc)

# A spare flop whose clock pin leaves its low tie must stay an unclocked-pin problem: the check
# leaves out only spare clock pins on a low tie (flat_timing.tcl). Run on the netlists of a release
# that has spare cells, without parasitics.
FLAT_CLOCKED_SPARE = $(FLAT_DIR)/clocked_spare
FLAT_CLOCKED_SPARE_RUN = $(call flat_run,func,slow,$(FLAT_CLOCKED_SPARE),FLAT_PARASITICS=none \
	FLAT_TOP_NETLIST=$(FLAT_CLOCKED_SPARE)/ctp_top.v)
.PHONY: flat-spare-test
flat-spare-test: $(FLAT_NETLISTS)/ctp_quad.v $(FLAT_NETLISTS)/ctp_top.v $(FLAT_LIBERTY_slow)
	rm -rf $(FLAT_CLOCKED_SPARE) && mkdir -p $(FLAT_CLOCKED_SPARE)
	sed -E '/ spare_ctp_top_0_0_flop_1 \(/ s/\.CLK\([^)]*\)/.CLK(scan_en)/' $(FLAT_NETLISTS)/ctp_top.v \
	  > $(FLAT_CLOCKED_SPARE)/ctp_top.v
	grep -q ' spare_ctp_top_0_0_flop_1 (.CLK(scan_en)' $(FLAT_CLOCKED_SPARE)/ctp_top.v \
	  || { echo "flat-spare-test: no spare flop spare_ctp_top_0_0_flop_1 to take off its tie"; exit 1; }
	$(call flat_expect_failure,a spare flop clocked from scan_en,$(FLAT_CLOCKED_SPARE_RUN),$(FLAT_CLOCKED_SPARE).log,the timing setup has problems: Warning: There are [0-9]* unclocked)
	grep -x '  spare_ctp_top_0_0_flop_1/CLK' $(FLAT_CLOCKED_SPARE)/flat_timing.rpt
	grep 'left out of check_setup' $(FLAT_CLOCKED_SPARE)/flat_timing.rpt

flat-timing-test:
	$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-proofs FLAT_DIR=$(FLAT_DIR)/test \
	  FLAT_QUAD_ODB=$(FLAT_MECHANICS_QUAD_ODB) FLAT_TOP_ODB=$(FLAT_MECHANICS_TOP_ODB)

flat-proofs: $(FLAT_NETLISTS)/ctp_quad.v $(FLAT_NETLISTS)/ctp_top.v $(FLAT_LIBERTY_slow) $(FLAT_LIBERTY_fast)
	cd $(FLAT_PROJECT) && TOP_ODB=$(FLAT_TOP_ODB) BROKEN_NETLIST=$(FLAT_DIR)/unconnected/ctp_top.v \
	  $(FLAT_OPENROAD) tests/cases/unconnected_partition.tcl > $(FLAT_DIR)/unconnected_netlist.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/unconnected_netlist.log; exit 1; }
	$(call flat_expect_failure,a partition copy without connections,$(FLAT_UNCONNECTED),$(FLAT_DIR)/unconnected.log,pins of u_quad2 meet no net)
	$(call flat_expect_failure,a partition copy without parasitics,$(FLAT_MISSING_SPEF),$(FLAT_DIR)/missing_spef.log,SPEF of u_quad2 .* not found)
	$(call flat_expect_failure,a corner without the top's extraction,$(FLAT_MISSING_CORNER),$(FLAT_DIR)/missing_corner.log,top SPEF .* not found)
	$(call flat_expect_failure,the fast extraction in a slow session,$(FLAT_WRONG_CORNER),$(FLAT_DIR)/wrong_corner.log,not extracted for the slow corner)
	$(call flat_expect_failure,the partition's extraction on the top,$(FLAT_WRONG_LEVEL),$(FLAT_DIR)/wrong_level.log,extraction of ctp_quad. not ctp_top)
	rm -rf $(FLAT_TIGHT)
	$(FLAT_TIGHT_RUN) > $(FLAT_TIGHT).log 2>&1 || { tail -n 20 $(FLAT_TIGHT).log; exit 1; }
	$(call flat_check_report,$(FLAT_TIGHT))
	$(flat_misses) $(foreach table,$(FLAT_TABLES),$(FLAT_TIGHT)/$(table).txt) > $(FLAT_TIGHT)/misses.txt
	cat $(FLAT_TIGHT)/misses.txt
	grep -q '^miss: func slow, links at u_quad[0-3] MISS (late [0-9.]* against 0.500' $(FLAT_TIGHT)/misses.txt \
	  || { echo "flat_timing passed a link budget of 0.5 ns"; exit 1; }
	grep -q '^miss: func slow, core_clk at u_quad[0-3] .* apart' $(FLAT_TIGHT)/misses.txt \
	  || { echo "flat_timing passed partitions clocked apart from a top without a clock tree"; exit 1; }
	grep -q '^miss: func slow, setup .* ns, hold -' $(FLAT_TIGHT)/misses.txt \
	  || { echo "flat_timing passed the hold of a top without a clock tree"; exit 1; }
	grep -q '^miss: func slow, reset assertion from register clock gate to core_clk' $(FLAT_TIGHT)/misses.txt \
	  || { echo "flat_timing passed the register reset's assertion into the running core"; exit 1; }
	awk -F '\t' '$$4 == "core reset" && $$6 == "core_clk" && $$11 < 0 && $$15 == "in_reset" { found = 1 } END { exit !found }' \
	  $(FLAT_TIGHT)/reset.txt || { echo "flat_timing shows no negative core reset row held in reset"; exit 1; }
	! grep -q '^miss: func slow, reset assertion from core reset to core_clk' $(FLAT_TIGHT)/misses.txt \
	  || { echo "flat_timing counted the core reset's own clock as running"; exit 1; }
	mkdir -p $(FLAT_DIR)/missing_section
	cp $(FLAT_TIGHT)/*.txt $(FLAT_DIR)/missing_section
	sed '/^## RESET ASSERTION$$/d' $(FLAT_TIGHT)/flat_timing.rpt > $(FLAT_DIR)/missing_section/flat_timing.rpt
	if ( $(call flat_check_report,$(FLAT_DIR)/missing_section) ) > $(FLAT_DIR)/missing_section.log 2>&1; then \
	  echo "flat_timing passed a report without its reset section"; exit 1; fi
	cat $(FLAT_DIR)/missing_section.log
	grep -q '^flat_timing: fail, .* has no section RESET ASSERTION' $(FLAT_DIR)/missing_section.log
