# SCAN SHIFT SIMULATION
SCAN_WORK = $(FLOW_BUILD)/scan
SCAN_QUAD_ODB ?= $(FLOW_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/eco/6_final.odb
SCAN_TOP_ODB ?= $(FLOW_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/eco/6_final.odb
SCAN_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_TIMEOUT = 900

# Verilator orders the clock tree ahead of the flops, where Icarus loses bits behind a deep
# tree. The C++ is built without optimization: it compiles in a fraction of the time, and
# the shift itself takes seconds. Verilator's own make gets none of this make's flags.
SCAN_VERILATOR = timeout $(SCAN_TIMEOUT) env -u MAKEFLAGS -u MFLAGS verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/10ps --top-module scan_shift_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(1) database, $(2) output folder, $(3) partition chain lengths
scan_netlist = mkdir -p $(2) && \
	SCAN_ODB=$(1) SCAN_OUT=$(2) $(if $(3),PARTITION_LENGTHS=$(3)) \
	openroad -exit -no_init -threads 4 scripts/scan_shift/netlist.tcl > $(2)/netlist.log 2>&1 \
	|| { tail -n 20 $(2)/netlist.log; exit 1; }

# $(1) folder, $(2) netlists; leaves the simulation log in $(1)/shift.log
scan_build = python3 scripts/scan_shift/cells.py $(SCAN_KIT_CELLS)/sg13g2_stdcell.v $(1)/cells.v && \
	$(SCAN_VERILATOR) --Mdir $(1)/obj $(SCAN_KIT_CELLS)/sg13g2_udp.v $(1)/cells.v \
	  scripts/scan_shift/sram_stub.v $(2) $(1)/scan_shift_design.sv scripts/scan_shift/scan_shift_tb.sv \
	  > $(1)/verilator.log 2>&1 || { status=$$?; tail -n 20 $(1)/verilator.log; echo "verilator exited with $$status"; exit 1; }
scan_run = timeout $(SCAN_TIMEOUT) $(1)/obj/Vscan_shift_tb > $(1)/shift.log 2>&1
scan_verdict = grep -E '^(PASS|FAIL|chain|scan_shift:)' $(1)/shift.log | head -n 40; \
	grep -Eq '^scan_shift: [0-9]+ passed, 0 failed$$' $(1)/shift.log

.PHONY: scan-shift-ctp_quad scan-shift-ctp_top scan-shift-test check-top-chains-test check-spare-flops-test
scan-shift-ctp_quad:
	$(call scan_netlist,$(SCAN_QUAD_ODB),$(SCAN_WORK)/ctp_quad)
	$(call scan_build,$(SCAN_WORK)/ctp_quad,$(SCAN_WORK)/ctp_quad/ctp_quad.v)
	$(call scan_run,$(SCAN_WORK)/ctp_quad); $(call scan_verdict,$(SCAN_WORK)/ctp_quad)

# The top's chains run through the four partitions, with a top flop on each side of every
# partition, so both netlists are simulated after the order is read from the database.
scan-shift-ctp_top:
	mkdir -p $(SCAN_WORK)/ctp_top
	CHAIN_ODB=$(SCAN_TOP_ODB) openroad -exit -no_init -threads 4 scripts/check_top_chains.tcl \
	  > $(SCAN_WORK)/ctp_top/chains.log 2>&1 || { tail -n 5 $(SCAN_WORK)/ctp_top/chains.log; exit 1; }
	grep 'FLW-0969' $(SCAN_WORK)/ctp_top/chains.log
	$(call scan_netlist,$(SCAN_QUAD_ODB),$(SCAN_WORK)/ctp_top/partition)
	$(call scan_netlist,$(SCAN_TOP_ODB),$(SCAN_WORK)/ctp_top,$(SCAN_WORK)/ctp_top/partition/ctp_quad.lengths)
	$(call scan_build,$(SCAN_WORK)/ctp_top,$(SCAN_WORK)/ctp_top/partition/ctp_quad.v $(SCAN_WORK)/ctp_top/ctp_top.v)
	$(call scan_run,$(SCAN_WORK)/ctp_top); $(call scan_verdict,$(SCAN_WORK)/ctp_top)

# The partition with one flop shifting past its neighbour must fail on that chain alone.
scan-shift-test:
	mkdir -p $(SCAN_WORK)/broken
	SCAN_ODB=$(SCAN_QUAD_ODB) BROKEN_ODB=$(SCAN_WORK)/broken/ctp_quad.odb \
	  openroad -exit -no_init -threads 4 tests/cases/break_scan_chain.tcl
	$(call scan_netlist,$(SCAN_WORK)/broken/ctp_quad.odb,$(SCAN_WORK)/broken)
	$(call scan_build,$(SCAN_WORK)/broken,$(SCAN_WORK)/broken/ctp_quad.v)
	if $(call scan_run,$(SCAN_WORK)/broken); then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	grep -E '^(FAIL|scan_shift:)' $(SCAN_WORK)/broken/shift.log
	grep -Eq '^scan_shift: [0-9]+ passed, 1 failed$$' $(SCAN_WORK)/broken/shift.log

# chain_check_fails: case script, work folder, what it breaks, the error that must stop the check
chain_check_fails = mkdir -p $(SCAN_WORK)/$(2) && \
	if CHAIN_ODB=$(SCAN_TOP_ODB) openroad -exit -no_init -threads 4 tests/cases/$(1) \
	  > $(SCAN_WORK)/$(2)/chains.log 2>&1; then \
	  echo "check_top_chains passed $(3)"; exit 1; fi && \
	grep '$(4)' $(SCAN_WORK)/$(2)/chains.log

# The order check must stop at a top flop without its shift input.
check-top-chains-test:
	$(call chain_check_fails,break_top_chain.tcl,broken_top,a broken chain,FLW-0966)

# A spare flop on a real clock is no spare: the count of clocked scan flops must then fail.
check-spare-flops-test:
	$(call chain_check_fails,clock_spare_flop.tcl,clocked_spare,a clocked spare flop outside the chains,FLW-0968)
