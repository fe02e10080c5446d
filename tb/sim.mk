# TOP-LEVEL TESTBENCH
SIM_BUILD := build/bench
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_KIT_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_SOURCES := rtl/common/ctp_pkg.sv \
  $(filter-out rtl/common/ctp_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/quad/*.sv) \
  $(wildcard rtl/top/*.sv) \
  model/ctp_model.sv \
  tb/ctp_tb_pkg.sv \
  tb/ctp_top_tb.sv

# One run per entry, commas separating its plusargs. Ring also runs the slot sweep, backpressure
# the delayed requests and resets with seed 2 the reset phase cases, each after both resets.
SIM_RUNS := test=workload test=ring test=wrap test=readout test=backpressure test=regreset test=align \
  test=resets,seed=1 test=resets,seed=2 test=axi test=random,seed=1 test=random,seed=2
SIM_PERIOD_NS := 7.5

.PHONY: sim sim-build
sim-build: $(SIM_BUILD)/obj/Vctp_top_tb

$(SIM_BUILD)/obj/Vctp_top_tb: $(SIM_SOURCES)
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing -Wno-fatal -j 4 -DFUNCTIONAL -DBENCH_PROBES --top-module ctp_top_tb \
	  --Mdir $(SIM_BUILD)/obj $(SIM_KIT_MODELS) $(SIM_SOURCES) > $(SIM_BUILD)/verilator.log 2>&1 \
	  || (tail -n 40 $(SIM_BUILD)/verilator.log; exit 1)

# A run passes when its last line before the simulator's report is BENCH PASS and no error was printed
sim: $(SIM_BUILD)/obj/Vctp_top_tb
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_BUILD)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s%N); \
	  $(SIM_BUILD)/obj/Vctp_top_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  seconds=$$(printf "%d.%02d" $$((ms / 1000)) $$((ms % 1000 / 10))); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
	    passed=$$((passed + 1)); printf "PASS %-22s %6s s\n" $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf "FAIL %-22s %6s s  %s\n" $$run $$seconds $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
