# FOUR-STATE SIMULATION
# The synthesized netlists run on the kit's cell and SRAM models, because
# Icarus rejects the RTL's variable selects into packed arrays.
FOURSTATE_BUILD := build/fourstate
FOURSTATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_TOP_NETLIST := build/ctp_top/results/ihp-sg13g2/ctp_top/base/1_2_yosys.v
FOURSTATE_QUAD_NETLIST := build/ctp_quad/results/ihp-sg13g2/ctp_quad/base/1_2_yosys.v
FOURSTATE_SOURCES := tb/fourstate/ctp_fourstate_tb.sv \
  $(FOURSTATE_BUILD)/netlist/ctp_top.v \
  $(FOURSTATE_BUILD)/netlist/ctp_quad.v \
  $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FOURSTATE_TIMEOUT := 300

# Icarus ignores the conditional edge paths of the cell models and says so on
# every cell. Any other compiler message fails the build.
FOURSTATE_KIT_NOTICE := sg13g2_stdcell\.v:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.

# $(1) roots, $(2) output, $(3) extra sources
define fourstate_compile
	@mkdir -p $(FOURSTATE_BUILD)
	@iverilog -g2012 -DFUNCTIONAL $(addprefix -s ,$(1)) -o $(2) $(FOURSTATE_SOURCES) $(3) > $(2).log 2>&1 \
	  || { rm -f $(2); grep -Ev '$(FOURSTATE_KIT_NOTICE)' $(2).log | head -n 20; exit 1; }
	@if grep -Evq '$(FOURSTATE_KIT_NOTICE)' $(2).log; then \
	  rm -f $(2); grep -Ev '$(FOURSTATE_KIT_NOTICE)' $(2).log | head -n 20; exit 1; fi
endef

# $(1) image, $(2) log, $(3) plusargs; leaves the verdict line in $(2).verdict
define fourstate_run
	start=$$(date +%s%N); \
	timeout $(FOURSTATE_TIMEOUT) vvp -n $(1) $(3) > $(2) 2>&1; status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(grep '^FOURSTATE ' $(2) | tail -n 1); \
	if [ $$status -ne 0 ]; then verdict="FOURSTATE FAIL: simulator exit status $$status, see $(2)"; \
	elif [ -z "$$verdict" ]; then verdict="FOURSTATE FAIL: no verdict in $(2)"; \
	elif [ "$${verdict%%:*}" = "FOURSTATE PASS" ] && grep -q '^ERROR' $(2); then verdict="FOURSTATE FAIL: errors in $(2)"; fi; \
	printf '%s (%d.%d s)\n' "$$verdict" $$((ms / 1000)) $$((ms % 1000 / 100)) > $(2).verdict
endef

# NETLIST COPIES
# The flow may rewrite its results at any time, so the bench reads copies and
# refuses one that stops short of its last endmodule.
define fourstate_copy
	@mkdir -p $(@D)
	@cp $< $@.part
	@tail -n 1 $@.part | grep -qx endmodule || { echo "$<: netlist ends early"; rm -f $@.part; exit 1; }
	@mv $@.part $@
endef

$(FOURSTATE_BUILD)/netlist/ctp_top.v: $(FOURSTATE_TOP_NETLIST)
	$(fourstate_copy)

$(FOURSTATE_BUILD)/netlist/ctp_quad.v: $(FOURSTATE_QUAD_NETLIST)
	$(fourstate_copy)

# IMAGES
$(FOURSTATE_BUILD)/ctp_fourstate_tb.vvp: $(FOURSTATE_SOURCES)
	$(call fourstate_compile,ctp_fourstate_tb,$@,)

$(FOURSTATE_BUILD)/x_output.vvp: $(FOURSTATE_SOURCES) tests/cases/fourstate_x_output.v
	$(call fourstate_compile,ctp_fourstate_tb fourstate_x_output,$@,tests/cases/fourstate_x_output.v)

# RUNS
.PHONY: fourstate fourstate-test fourstate-test-no-reset fourstate-test-x-output
fourstate: $(FOURSTATE_BUILD)/ctp_fourstate_tb.vvp
	@$(call fourstate_run,$<,$(FOURSTATE_BUILD)/run.log,); \
	cat $(FOURSTATE_BUILD)/run.log.verdict; \
	grep -q '^FOURSTATE PASS' $(FOURSTATE_BUILD)/run.log.verdict

# Each bad run must fail, and fail on the output it spoils.
fourstate-test: fourstate-test-no-reset fourstate-test-x-output
	@echo "fourstate-test PASS: the check fails without reset and on a forced X"

fourstate-test-no-reset: $(FOURSTATE_BUILD)/ctp_fourstate_tb.vvp
	@$(call fourstate_run,$<,$(FOURSTATE_BUILD)/no_reset.log,+no_reset); \
	if grep -q '^FOURSTATE FAIL: [0-9]* errors .* is x' $(FOURSTATE_BUILD)/no_reset.log.verdict; then \
	  echo "fourstate-test no reset: failed as it must"; \
	else \
	  echo "fourstate-test FAIL: run without reset gave $$(cat $(FOURSTATE_BUILD)/no_reset.log.verdict)"; exit 1; fi

fourstate-test-x-output: $(FOURSTATE_BUILD)/x_output.vvp
	@$(call fourstate_run,$<,$(FOURSTATE_BUILD)/x_output.log,); \
	if grep -q '^FOURSTATE FAIL: [0-9]* errors .*evt_last is x' $(FOURSTATE_BUILD)/x_output.log.verdict; then \
	  echo "fourstate-test forced X: failed as it must"; \
	else \
	  echo "fourstate-test FAIL: run with evt_last forced to X gave $$(cat $(FOURSTATE_BUILD)/x_output.log.verdict)"; exit 1; fi
