# HAND-OFF VIEWS
HANDOFF ?= build/handoff
HANDOFF_EXTRACTION ?= build/signoff/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_ABSTRACT ?= build/ctp_top/abstract
HANDOFF_FLAT ?= $(FLAT_DIR)
HANDOFF_QUAD_FINAL ?= $(QUAD_FINAL_RESULTS)
HANDOFF_TOP_FINAL ?= $(TOP_FINAL_RESULTS)
HANDOFF_QUAD_SYNTH ?= $(FLOW_BUILD)/ctp_quad/results/ihp-sg13g2/ctp_quad/base/1_2_yosys.v
HANDOFF_TOP_SYNTH ?= $(FLOW_BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/base/1_2_yosys.v
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
HANDOFF_LIBERTY = $(FLAT_LIBERTY_slow)

handoff_final_ctp_quad = $(HANDOFF_QUAD_FINAL)
handoff_final_ctp_top = $(HANDOFF_TOP_FINAL)
handoff_synth_ctp_quad = $(HANDOFF_QUAD_SYNTH)
handoff_synth_ctp_top = $(HANDOFF_TOP_SYNTH)
HANDOFF_CONFIGURATION_ctp_quad ?= signoff/ctp_quad.toml
HANDOFF_CONFIGURATION_ctp_top ?= signoff/ctp_top.toml

# Sign-off reads the variant named 'final', so it is set from the result folders given here.
handoff_variants_ctp_quad = -D final=$(notdir $(HANDOFF_QUAD_FINAL))
handoff_variants_ctp_top = -D final=$(notdir $(HANDOFF_TOP_FINAL)) -D partition_variant=$(notdir $(HANDOFF_QUAD_FINAL))

HANDOFF_VIEWS = $(HANDOFF_ABSTRACT)/ctp_quad.lef $(foreach corner,slow typ fast,$(HANDOFF_ABSTRACT)/ctp_quad_$(corner).lib)
HANDOFF_INPUTS = \
	$(foreach level,ctp_quad ctp_top,$(foreach file,6_final.odb 6_final.gds 6_final.v,$(handoff_final_$(level))/$(file))) \
	$(HANDOFF_QUAD_SYNTH) $(HANDOFF_TOP_SYNTH) $(HANDOFF_VIEWS) $(HANDOFF_LIBERTY) \
	$(foreach level,ctp_quad ctp_top,$(HANDOFF_SIGNOFF)/$(level)/report.json) \
	$(foreach session,$(HANDOFF_FLAT_SESSIONS),$(HANDOFF_FLAT)/$(session).log $(HANDOFF_FLAT)/$(session)/flat_timing.rpt) \
	$(HANDOFF_FLAT)/summary.txt

# Sign-off extracts each level at every corner and times it in every mode, which leaves the SPEF and
# the constraints as it applied them, with the port budgets resolved against the registers' mean
# clock arrival at that corner.
handoff_extract = signoff run $(HANDOFF_CONFIGURATION_$(1)) $(handoff_variants_$(1)) --only parasitics -j 4 \
	--out $(HANDOFF_EXTRACTION)/$(1) > $(HANDOFF_EXTRACTION)/$(1).log 2>&1 \
	|| { tail -n 20 $(HANDOFF_EXTRACTION)/$(1).log; exit 1; }; \
	grep -E '^(PASS|FAIL) +parasitics|^SIGNOFF' $(HANDOFF_EXTRACTION)/$(1).log

handoff_level = mkdir -p $(HANDOFF)/$(1) && \
	cp $(handoff_final_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
	cp $(handoff_final_$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v && \
	cp $(handoff_synth_$(1)) $(HANDOFF)/$(1)/$(1)_noscan.v && \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_EXTRACTION)/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    cp $(HANDOFF_EXTRACTION)/$(1)/timing/$$mode/$$corner/effective.sdc $(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done

.PHONY: handoff handoff-inputs handoff-test

# INPUTS
# The partition's views and the flat reports must be newer than the databases that they describe,
# or stale ones would go out under the final names.
handoff-inputs:
	missing=""; \
	for file in $(HANDOFF_INPUTS); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing inputs:"; printf '  %s\n' $$missing; exit 1; fi
	stale=""; \
	for view in $(HANDOFF_VIEWS); do \
	  [ $$view -nt $(HANDOFF_QUAD_FINAL)/6_final.odb ] || stale="$$stale $$view"; \
	done; \
	for session in $(HANDOFF_FLAT_SESSIONS); do \
	  report=$(HANDOFF_FLAT)/$$session/flat_timing.rpt; \
	  [ $$report -nt $(HANDOFF_QUAD_FINAL)/6_final.odb ] && [ $$report -nt $(HANDOFF_TOP_FINAL)/6_final.odb ] \
	    || stale="$$stale $$report"; \
	  grep -q '^flat_timing: done' $(HANDOFF_FLAT)/$$session.log || stale="$$stale $(HANDOFF_FLAT)/$$session.log"; \
	done; \
	if [ -n "$$stale" ]; then echo "handoff: older than the final databases, or unfinished:"; printf '  %s\n' $$stale; exit 1; fi

handoff: handoff-inputs
	rm -rf $(HANDOFF) $(HANDOFF_EXTRACTION)
	mkdir -p $(HANDOFF)/flat $(HANDOFF_EXTRACTION)
	$(call handoff_extract,ctp_quad)
	$(call handoff_extract,ctp_top)
	$(call handoff_level,ctp_quad)
	$(call handoff_level,ctp_top)
	cp $(HANDOFF_VIEWS) $(HANDOFF)/ctp_quad/

# FLAT TIMING
# Each session's reports and tables, without the constraints that it wrote out.
	for session in $(HANDOFF_FLAT_SESSIONS); do \
	  mkdir -p $(HANDOFF)/flat/$$session && \
	  cp $(HANDOFF_FLAT)/$$session.log $(HANDOFF_FLAT)/$$session/*.rpt $(HANDOFF_FLAT)/$$session/*.txt \
	    $(HANDOFF)/flat/$$session/ || exit 1; \
	done
	cp $(HANDOFF_FLAT)/summary.txt $(HANDOFF)/flat/

# PARTITION BUDGETS AND PIN ORDER
# OpenSTA must read the budget file against the partition's netlist without a warning.
	python3 scripts/handoff_manifest.py budgets --lef $(HANDOFF)/ctp_quad/ctp_quad.lef \
	  --func-sdc $(HANDOFF)/ctp_quad/ctp_quad_func_slow_1p08V_125C.sdc \
	  --shift-sdc $(HANDOFF)/ctp_quad/ctp_quad_shift_slow_1p08V_125C.sdc \
	  --sdc-out $(HANDOFF)/ctp_quad/ctp_quad_budgets.sdc --table-out $(HANDOFF)/ctp_quad/ctp_quad_pins.tsv
	{ for library in $(HANDOFF_LIBERTY); do echo "read_liberty $$library"; done; \
	  echo "read_verilog $(HANDOFF)/ctp_quad/ctp_quad.v"; echo "link_design ctp_quad"; \
	  echo "read_sdc $(HANDOFF)/ctp_quad/ctp_quad_budgets.sdc"; echo 'puts "handoff: budgets read"'; \
	} > $(HANDOFF_EXTRACTION)/read_budgets.tcl
	sta -no_init -no_splash -exit $(HANDOFF_EXTRACTION)/read_budgets.tcl > $(HANDOFF_EXTRACTION)/read_budgets.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_EXTRACTION)/read_budgets.log; exit 1; }
	! grep -E 'Warning|Error' $(HANDOFF_EXTRACTION)/read_budgets.log
	grep '^handoff: budgets read' $(HANDOFF_EXTRACTION)/read_budgets.log

# MANIFEST
	python3 scripts/handoff_manifest.py manifest --handoff $(HANDOFF) --extraction $(HANDOFF_EXTRACTION) \
	  --signoff $(HANDOFF_SIGNOFF) --final ctp_quad=$(HANDOFF_QUAD_FINAL) --final ctp_top=$(HANDOFF_TOP_FINAL) \
	  --synth ctp_quad=$(HANDOFF_QUAD_SYNTH) --synth ctp_top=$(HANDOFF_TOP_SYNTH) \
	  --abstract $(HANDOFF_ABSTRACT) --flat $(HANDOFF_FLAT)
	cat $(HANDOFF)/MANIFEST

# The target must stop on a flat timing folder without reports, before it removes anything.
HANDOFF_TEST = $(FLOW_BUILD)/handoff_test
HANDOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
handoff-test:
	rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)/flat $(HANDOFF_TEST)/out
	touch $(HANDOFF_TEST)/out/kept
	if $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff HANDOFF=$(HANDOFF_TEST)/out HANDOFF_EXTRACTION=$(HANDOFF_TEST)/extraction \
	    HANDOFF_FLAT=$(HANDOFF_TEST)/flat > $(HANDOFF_TEST)/handoff.log 2>&1; then \
	  echo "handoff passed without flat timing reports"; exit 1; fi
	grep -A 4 '^handoff: missing inputs' $(HANDOFF_TEST)/handoff.log
	grep -q '$(HANDOFF_TEST)/flat/func_slow/flat_timing.rpt' $(HANDOFF_TEST)/handoff.log
	test -f $(HANDOFF_TEST)/out/kept
