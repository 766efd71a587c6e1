# the coupling estimate on the partition-to-top buses, from both levels' final
# netlists and SPEF timed flat (integration notes, section Crosstalk on the buses)
COUPLING_DIR ?= $(BUILD_DIR)/coupling
COUPLING_TOP_NETLIST ?= $(BUILD_DIR)/10_final.v
COUPLING_TOP_SPEF ?= $(BUILD_DIR)/10_final.spef
COUPLING_PARTITION_NETLIST ?= build/$(PARTITION)/10_final.v
COUPLING_PARTITION_SPEF ?= build/$(PARTITION)/10_final.spef
COUPLING_THREADS ?= 2
COUPLING_RUNS := setup_plain setup_estimate hold_plain hold_estimate
COUPLING_SEGMENTS := $(FLOW_LEVEL_DIR)/report_segments.tcl
COUPLING_INPUTS := $(COUPLING_TOP_NETLIST) $(COUPLING_TOP_SPEF) $(COUPLING_PARTITION_NETLIST) $(COUPLING_PARTITION_SPEF) \
  scripts/coupling_timing.tcl scripts/coupling_spef $(COUPLING_SEGMENTS) $(wildcard $(FLOW_LEVEL_DIR)/segments.tcl) $(SDC_FILE)
COUPLING_REPORTS := $(foreach run,$(COUPLING_RUNS),$(COUPLING_DIR)/$(run).txt)

# the routed databases are read as they stand and never built from here
$(COUPLING_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(COUPLING_INPUTS); do test -f $$file || { echo "FAIL: the coupling check needs $$file"; exit 1; }; done
	@sha256sum $(COUPLING_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call coupling_session,run,top SPEF,partition SPEF)
define coupling_session
COUPLING_DIR=$(COUPLING_DIR) COUPLING_RUN=$(1) COUPLING_THREADS=$(COUPLING_THREADS) SDC=$(SDC_FILE) \
  TOP_NETLIST=$(COUPLING_TOP_NETLIST) PARTITION_NETLIST=$(COUPLING_PARTITION_NETLIST) TOP_SPEF=$(2) PARTITION_SPEF=$(3) \
  SRAM_LIB_FILES="$(filter-out $(PARTITION_LIB),$(MACRO_LIB_FILES))" SEGMENTS_SCRIPT=$(COUPLING_SEGMENTS) \
  /usr/bin/time -f "$(1): %e s, %M kB" sta -no_splash -exit scripts/coupling_timing.tcl > $(COUPLING_DIR)/$(1).log 2>&1 || \
  { tail -20 $(COUPLING_DIR)/$(1).log; rm -f $(COUPLING_DIR)/$(1).txt; exit 1; }
@tail -1 $(COUPLING_DIR)/$(1).log
endef

$(COUPLING_DIR)/clock_nets_top.txt $(COUPLING_DIR)/clock_nets_partition.txt &: $(COUPLING_DIR)/inputs.sha
	$(call coupling_session,clock_nets)

# late and early copies of each level's SPEF, in the build folder
coupling_spef_top := $(COUPLING_TOP_SPEF)
coupling_spef_partition := $(COUPLING_PARTITION_SPEF)
$(COUPLING_DIR)/spef/%_late.spef $(COUPLING_DIR)/spef/%_early.spef: $(COUPLING_DIR)/clock_nets_%.txt
	@mkdir -p $(@D)
	scripts/coupling_spef $(coupling_spef_$*) --clock-nets $< --late $(COUPLING_DIR)/spef/$*_late.spef \
	  --early $(COUPLING_DIR)/spef/$*_early.spef

$(COUPLING_DIR)/setup_plain.txt $(COUPLING_DIR)/hold_plain.txt: $(COUPLING_DIR)/%_plain.txt: $(COUPLING_DIR)/inputs.sha
	$(call coupling_session,$*_plain,$(COUPLING_TOP_SPEF),$(COUPLING_PARTITION_SPEF))

$(COUPLING_DIR)/setup_estimate.txt: $(COUPLING_DIR)/spef/top_late.spef $(COUPLING_DIR)/spef/partition_late.spef
	$(call coupling_session,setup_estimate,$(COUPLING_DIR)/spef/top_late.spef,$(COUPLING_DIR)/spef/partition_late.spef)

$(COUPLING_DIR)/hold_estimate.txt: $(COUPLING_DIR)/spef/top_early.spef $(COUPLING_DIR)/spef/partition_early.spef
	$(call coupling_session,hold_estimate,$(COUPLING_DIR)/spef/top_early.spef,$(COUPLING_DIR)/spef/partition_early.spef)

# the verdict on the reports in the folder dir: every segment of the plan with
# its slack in each run, the estimate's annotation and clock latency the same as
# the plain run's, and every segment's slack under the estimate. It sets result
# to 2 when a report is missing or unreadable and to 1 when a segment misses
define coupling_verdict
broken=0; \
for run in $(COUPLING_RUNS); do \
  for file in $$dir/$$run.txt $$dir/reports/$${run}_segments.txt $$dir/reports/$${run}_latency.txt; do \
    test -s $$file || { echo "FAIL: no report $$file"; broken=1; }; \
  done; \
  ! grep -h "^FAIL" $$dir/$$run.txt 2>/dev/null || broken=1; \
done; \
for side in setup hold; do \
  plain=$$(grep -h " drivers " $$dir/$${side}_plain.txt 2>/dev/null | cut -d' ' -f2-); \
  estimate=$$(grep -h " drivers " $$dir/$${side}_estimate.txt 2>/dev/null | cut -d' ' -f2-); \
  test -n "$$plain" -a "$$plain" = "$$estimate" || \
    { echo "FAIL: $$side: parasitic annotation under the estimate differs from the plain files'"; broken=1; }; \
  cmp -s $$dir/reports/$${side}_plain_latency.txt $$dir/reports/$${side}_estimate_latency.txt || \
    { echo "FAIL: $$side: clock latency under the estimate differs from the plain files'"; broken=1; }; \
  grep -q "^$${side}_estimate outside buses -\?[0-9.]* ps from" $$dir/$${side}_estimate.txt 2>/dev/null || \
    { echo "FAIL: $$side: no worst path outside the buses"; broken=1; }; \
done; \
test -s $$dir/reports/plan.txt || { echo "FAIL: no report $$dir/reports/plan.txt"; broken=1; }; \
awk -v plan=$$dir/reports/plan.txt -v names="$(COUPLING_RUNS)" 'BEGIN { split(names, runs, " "); for (i in runs) index_of[runs[i]] = i } \
  FILENAME == plan && NF { order[++count] = $$0; known[$$0] = 1; next } \
  FILENAME != plan && FNR > 1 { run = FILENAME; sub(/.*\//, "", run); sub(/_segments\.txt$$/, "", run); \
    name = $$1; for (i = 2; i <= NF - 2; i++) name = name " " $$i; \
    if (!(name in known)) { print "FAIL: unknown or unreadable segment line in " FILENAME ": " $$0; broken = 1; next } \
    slack[index_of[run], name] = run ~ /^setup/ ? $$(NF - 1) : $$NF } \
  END { if (!count) { print "FAIL: no segment in " plan; exit 2 } \
    printf "%-6s %-26s %9s %9s %9s %9s\n", "bus", "segment", "setup_ps", "estimate", "hold_ps", "estimate"; \
    for (i = 1; i <= count; i++) { key = order[i]; split(key, words, " "); \
      for (run = 1; run <= 4; run++) if (slack[run, key] !~ /^-?[0-9]+(\.[0-9]+)?$$/) { \
        print "FAIL: segment " key " has no slack in " runs[run]; broken = 1 } \
      printf "%-6s %-26s %9s %9s %9s %9s\n", words[1], substr(key, length(words[1]) + 2), \
        slack[1, key], slack[2, key], slack[3, key], slack[4, key]; \
      if (slack[2, key] + 0 < 0) { print "FAIL: segment " key " setup " slack[2, key] " ps under the estimate"; miss = 1 } \
      if (slack[4, key] + 0 < 0) { print "FAIL: segment " key " hold " slack[4, key] " ps under the estimate"; miss = 1 } } \
    exit broken ? 2 : miss }' \
  $$dir/reports/plan.txt $(foreach run,$(COUPLING_RUNS),$$dir/reports/$(run)_segments.txt); result=$$?; \
grep -h "wns\|outside buses" $(foreach run,$(COUPLING_RUNS),$$dir/$(run).txt) 2>/dev/null; \
test $$broken -eq 0 || result=2
endef

# coupling-timing fails only on a broken report; check-coupling also fails on a
# segment that misses, unless signoff/pending lists LEVEL.coupling
.PHONY: coupling-timing check-coupling check-coupling-negative
coupling-timing: $(COUPLING_REPORTS)
	@dir=$(COUPLING_DIR); $(coupling_verdict); test $$result -ne 2

check-coupling: $(COUPLING_REPORTS)
	@dir=$(COUPLING_DIR); $(coupling_verdict); \
	if [ $$result -eq 0 ]; then echo "check-coupling: every bus segment meets setup and hold under the estimate"; \
	elif [ $$result -eq 1 ] && grep -q "^$(LEVEL)\.coupling " signoff/pending 2>/dev/null; then \
	  echo "pending: $(LEVEL).coupling"; result=0; fi; \
	exit $$result

# the check on bad inputs, each of which must fail for its own reason: a SPEF
# with a coupling line cut short, one with a coupling line left out, a clock
# net that the SPEF lacks, a segment and a report missing from copies of the
# reports. COUPLING_FAILING_DIR may name the reports of layouts that miss,
# which must fail on their slack
COUPLING_NEGATIVE_DIR := $(COUPLING_DIR)/negative
COUPLING_FAILING_DIR ?=
check-coupling-negative: $(COUPLING_REPORTS)
	@rm -rf $(COUPLING_NEGATIVE_DIR) && mkdir -p $(COUPLING_NEGATIVE_DIR)
	@sed -E '0,/^[0-9]+ [^ ]+ [^ ]+ [0-9.e+-]+$$/{/^[0-9]+ [^ ]+ [^ ]+ [0-9.e+-]+$$/s/ [0-9.e+-]+$$//}' $(COUPLING_TOP_SPEF) \
	  > $(COUPLING_NEGATIVE_DIR)/cut.spef
	@sed -E '0,/^[0-9]+ [^ ]+ [^ ]+ [0-9.e+-]+$$/{/^[0-9]+ [^ ]+ [^ ]+ [0-9.e+-]+$$/d}' $(COUPLING_TOP_SPEF) \
	  > $(COUPLING_NEGATIVE_DIR)/unpaired.spef
	@{ cat $(COUPLING_DIR)/clock_nets_top.txt; echo no_such_clock_net; } > $(COUPLING_NEGATIVE_DIR)/clock_nets_extra.txt
	@for copy in missing_segment missing_report; do \
	  mkdir -p $(COUPLING_NEGATIVE_DIR)/$$copy/reports; \
	  cp $(COUPLING_REPORTS) $(COUPLING_NEGATIVE_DIR)/$$copy/; \
	  cp $(COUPLING_DIR)/reports/plan.txt $(COUPLING_DIR)/reports/*_segments.txt $(COUPLING_DIR)/reports/*_latency.txt \
	    $(COUPLING_NEGATIVE_DIR)/$$copy/reports/; \
	done
	@sed -i '/^sym  *station b to p2 p5 /d' $(COUPLING_NEGATIVE_DIR)/missing_segment/reports/hold_estimate_segments.txt
	@rm $(COUPLING_NEGATIVE_DIR)/missing_report/setup_estimate.txt
	@status=0; \
	spef() { \
	  if cmp -s $$2 $(COUPLING_TOP_SPEF) && cmp -s $$3 $(COUPLING_DIR)/clock_nets_top.txt; then echo "FAIL: $$1 is not damaged"; status=1; return; fi; \
	  copy=$(COUPLING_NEGATIVE_DIR)/$$1; \
	  scripts/coupling_spef $$2 --clock-nets $$3 --late $$copy.late.spef --early $$copy.early.spef > $$copy.log 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "$$4" $$copy.log && [ ! -e $$copy.late.spef ]; then echo "failed as it must: $$1: $$(tail -1 $$copy.log)"; \
	  else echo "FAIL: $$1 gave exit $$result without /$$4/"; status=1; fi; \
	}; \
	verdict() { \
	  log=$(COUPLING_NEGATIVE_DIR)/$$1.log; \
	  (dir=$$2; $(coupling_verdict); exit $$result) > $$log 2>&1; result=$$?; \
	  if [ $$result -eq $$3 ] && grep -q "$$4" $$log; then echo "failed as it must: $$1: $$(grep -m1 "$$4" $$log)"; \
	  else echo "FAIL: $$1 gave exit $$result without /$$4/"; status=1; fi; \
	}; \
	spef cut $(COUPLING_NEGATIVE_DIR)/cut.spef $(COUPLING_DIR)/clock_nets_top.txt "unparsed capacitance"; \
	spef unpaired $(COUPLING_NEGATIVE_DIR)/unpaired.spef $(COUPLING_DIR)/clock_nets_top.txt "stand on one net only"; \
	spef extra_clock_net $(COUPLING_TOP_SPEF) $(COUPLING_NEGATIVE_DIR)/clock_nets_extra.txt "clock nets have no"; \
	verdict missing_segment $(COUPLING_NEGATIVE_DIR)/missing_segment 2 "FAIL: segment sym station b to p2 p5 has no slack in hold_estimate"; \
	verdict missing_report $(COUPLING_NEGATIVE_DIR)/missing_report 2 "FAIL: no report .*setup_estimate.txt"; \
	$(if $(COUPLING_FAILING_DIR),verdict failing_layouts $(COUPLING_FAILING_DIR) 1 "under the estimate";) \
	exit $$status
