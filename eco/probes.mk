# PROBE TESTS OF RELEASE 1.1
# Each white-box probe that backs an equivalent mutant must fail on a copy of the patched RTL
# that reaches its condition. The copy's bench runs one run, which must fail with the probe's
# message.
R11_PROBE_DIR = $(R11_DIR)/probe-test
R11_QUEUE_FULL_RUN = +test=readout
R11_QUEUE_FULL_MESSAGE = with its request queue full

.PHONY: release-1.1-probe-test
release-1.1-probe-test: release-1.1-source
	rm -rf $(R11_PROBE_DIR)
	mkdir -p $(R11_PROBE_DIR)
	cp -r $(R11_SOURCE)/rtl $(R11_SOURCE)/model $(R11_SOURCE)/tb $(R11_PROBE_DIR)/
	patch -s -d $(R11_PROBE_DIR) -p1 < $(FLOW_PROJECT)/eco/probes/queue_full_reached.patch
	$(MAKE) --no-print-directory -C $(R11_PROBE_DIR) -f tb/sim.mk sim-build SIM_BUILD=$(R11_PROBE_DIR)/bench
	$(R11_PROBE_DIR)/bench/obj/Vctp_top_tb $(R11_QUEUE_FULL_RUN) +period_ns=7.5 > $(R11_PROBE_DIR)/queue_full.log 2>&1 || true
	grep -m 4 '$(R11_QUEUE_FULL_MESSAGE)' $(R11_PROBE_DIR)/queue_full.log \
	  || { echo "the queue-full probe did not fire on eco/probes/queue_full_reached.patch"; exit 1; }
	grep -q '^BENCH FAIL' $(R11_PROBE_DIR)/queue_full.log \
	  || { echo "the run with a request into a full queue did not fail"; exit 1; }
