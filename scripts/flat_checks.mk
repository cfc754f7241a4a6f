# Flat timing and clock skew across the hierarchy

# OpenSTA links the engines as hierarchy and reads their SPEF in seconds,
# where openroad needs link_design -hier and took 514 s for two SPEF files
FLAT_STA ?= sta -no_splash -exit
FLAT_THREADS ?= 2
FLAT_DIR ?= $(BUILD)/flatsta
FLAT_TOP_NETLIST ?= $(BUILD)/cme_top/final.v
FLAT_ENGINE_NETLIST ?= $(BUILD)/cme_engine/final.v
FLAT_TOP_SPEF ?= $(BUILD)/cme_top/final.spef
FLAT_ENGINE_SPEF ?= $(BUILD)/cme_engine/final.spef
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_ENGINE_SPEF)

.PHONY: flat-checks flat-timing hier-skew flat-checks-selftest flat-inputs

flat-inputs:
	@missing=0; command -v $(firstword $(FLAT_STA)) > /dev/null || { echo "FAIL: $(firstword $(FLAT_STA)) is not installed"; missing=1; }; \
	for file in $(FLAT_INPUTS); do \
	  if [ ! -r $$file ]; then echo "FAIL: $$file is missing; build the layout first"; missing=1; fi; \
	done; exit $$missing

# Start one session in the background and add its process to pids
# $(call flat_start,script,mode,corner,output folder,extra environment)
define flat_start
	echo "Starting $(1) in $(2) mode at the $(3) corner, log in $(4).log"; \
	mkdir -p $(4); rm -f $(4)/*.txt; \
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) FLAT_SDC=constraints/cme_top.$(2).sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) FLAT_THREADS=$(FLAT_THREADS) $(5) \
	  /usr/bin/time -f "elapsed %e s, peak memory %M KB" $(FLAT_STA) scripts/$(1) > $(4).log 2>&1 & \
	pids="$$pids $$!"
endef

# Wait for every session and fail unless each printed its PASS line
# $(call flat_wait,output folders)
define flat_wait
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(1); do \
	  result=$$(grep -h -E "^(PASS|FAIL): (flat timing|hierarchy skew)" $$run.log | tail -1); \
	  echo "$$(basename $$run): $${result:-FAIL: no result line, see $$run.log} ($$(tail -1 $$run.log))"; \
	  grep -q "^PASS: " $$run.log || status=1; \
	done
endef

FLAT_TIMING_RUNS := func_slow func_fast shift_slow shift_fast

define flat_timing_body
pids=""; $(foreach run,$(FLAT_TIMING_RUNS),$(call flat_start,flat_timing.tcl,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(FLAT_DIR)/flat_timing/$(run)); ) \
	$(call flat_wait,$(addprefix $(FLAT_DIR)/flat_timing/,$(FLAT_TIMING_RUNS))); \
	{ printf "%-6s %-6s %9s %11s %6s %9s %11s %6s %6s\n" mode corner "setup WNS" "setup TNS" viol "hold WNS" "hold TNS" viol result; \
	  for run in $(FLAT_TIMING_RUNS); do summary=$(FLAT_DIR)/flat_timing/$$run/summary.txt; \
	    if [ -r $$summary ]; then awk '{v[$$1]=$$2} END {printf "%-6s %-6s %9s %11s %6s %9s %11s %6s %6s\n", v["mode"], v["corner"], \
	      v["setup_wns"], v["setup_tns"], v["setup_violators"], v["hold_wns"], v["hold_tns"], v["hold_violators"], v["result"]}' $$summary; \
	    else echo "$$run: no summary"; fi; \
	  done; } | tee $(FLAT_DIR)/flat_timing/table.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL: flat timing"; else echo "PASS: flat timing"; fi
endef

HIER_SKEW_CORNERS := slow fast

define hier_skew_body
pids=""; $(foreach corner,$(HIER_SKEW_CORNERS),$(call flat_start,hier_skew.tcl,func,$(corner),$(FLAT_DIR)/hier_skew/$(corner)); ) \
	$(call flat_wait,$(addprefix $(FLAT_DIR)/hier_skew/,$(HIER_SKEW_CORNERS))); \
	for corner in $(HIER_SKEW_CORNERS); do echo "$$corner corner:"; cat $(FLAT_DIR)/hier_skew/$$corner/latency.txt 2>/dev/null; done; \
	if [ $$status -ne 0 ]; then echo "FAIL: hierarchy skew"; else echo "PASS: hierarchy skew"; fi
endef

flat-timing: flat-inputs
	@$(flat_timing_body); exit $$status

hier-skew: flat-inputs
	@$(hier_skew_body); exit $$status

# Run both even if the first fails
flat-checks: flat-inputs
	@$(flat_timing_body); timing=$$status; \
	$(hier_skew_body); \
	if [ $$timing -ne 0 ] || [ $$status -ne 0 ]; then echo "FAIL: flat checks"; exit 1; fi; echo "PASS: flat checks"

# Feed each script a bad input and expect its failure: a 600 ps clock, an
# engine copy without parasitics, and 300 ps more clock delay into one engine
FLAT_TEST_DIR := $(FLAT_DIR)/selftest

flat-checks-selftest: flat-inputs
	@mkdir -p $(FLAT_TEST_DIR)/constraints
	@sed 's/-period 909 /-period 600 /' constraints/cme_top.func.sdc > $(FLAT_TEST_DIR)/constraints/cme_top.func.sdc
	@cp constraints/cme_top.common.sdc $(FLAT_TEST_DIR)/constraints/
	@grep -q -- "-period 600 " $(FLAT_TEST_DIR)/constraints/cme_top.func.sdc || { echo "FAIL: could not shorten the clock"; exit 1; }
	@pids=""; \
	$(call flat_start,flat_timing.tcl,func,slow,$(FLAT_TEST_DIR)/short_period,FLAT_SDC=$(FLAT_TEST_DIR)/constraints/cme_top.func.sdc); \
	$(call flat_start,flat_timing.tcl,func,slow,$(FLAT_TEST_DIR)/missing_spef,FLAT_SPEF_COPIES="0 1 2 4 5 6 7"); \
	$(call flat_start,hier_skew.tcl,func,slow,$(FLAT_TEST_DIR)/engine_delay,HIER_SKEW_TEST_DELAY="u_engine_3 300"); \
	for pid in $$pids; do wait $$pid; done; \
	status=0; \
	for test in "short_period:^FAIL: setup:" "missing_spef:^FAIL: annotation: [0-9]+ (partially )?unannotated" \
	    "engine_delay:^FAIL: skew: the mean of u_engine_3"; do \
	  log=$(FLAT_TEST_DIR)/$${test%%:*}.log; \
	  if grep -q "^PASS: " $$log; then echo "FAIL: self-test $${test%%:*} passed on a bad input"; status=1; \
	  elif grep -q -E "$${test#*:}" $$log; then echo "self-test $${test%%:*} failed as expected: $$(grep -m1 -E "$${test#*:}" $$log)"; \
	  else echo "FAIL: self-test $${test%%:*} did not fail for the expected reason, see $$log"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL: flat checks self-test"; exit 1; fi; echo "PASS: flat checks self-test"
