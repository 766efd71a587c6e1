# included by the Makefile: faults forced at a partition's output port, and the
# partition's smp_first mutant, seen by the top's testbench

ALIGN_DIR ?= build/align
ALIGN_JOBS ?= 4
ALIGN_TESTS := force_first force_mark
ALIGN_MODE_CASES := enable_late enable_early enable_taken disable_taken enable_wait_checked enable_wait_unchecked
ALIGN_FORCED_RUNS := $(ALIGN_TESTS) $(addprefix mode_force:,$(ALIGN_MODE_CASES))
ALIGN_SEED ?= 3

# ALIGN_NETLIST=1 runs the forced tests on the routed top, whose partitions are hard
# macros and run from their RTL
ALIGN_NETLIST ?=
ALIGN_NETLIST_FILE ?= build/txdfe/10_final.v
ALIGN_VARIANT := $(if $(ALIGN_NETLIST),netlist,rtl)

ALIGN_PERIOD := $(shell jq -r '.clocks[0].period_ns' designs/txdfe.json)
ALIGN_RTL := $(shell jq -r '.files[]' designs/txdfe.json)
ALIGN_BENCH := $(shell jq -r '.bench.files[]' designs/txdfe.json)
ALIGN_PARTITION_RTL := $(filter rtl/txdfe_pkg.sv rtl/common/% rtl/subband/%,$(ALIGN_RTL))
ALIGN_MACRO_MODELS := $(wildcard sim/macros/*.sv)

# kit cell models, one copy for each threshold flavour, since the kit ships RVT only; the
# kit's sequential models rest on UDP tables, so dff.v and seq_cells.v stand in for them
ALIGN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ALIGN_CELL_MODELS := $(filter-out $(wildcard $(ALIGN_CELL_DIR)/asap7sc7p5t_SEQ_*.v),$(wildcard $(ALIGN_CELL_DIR)/asap7sc7p5t_*.v)) \
  $(ALIGN_CELL_DIR)/dff.v $(ALIGN_CELL_DIR)/empty.v tests/align/seq_cells.v

ifeq ($(ALIGN_VARIANT),netlist)
ALIGN_DESIGN := -DALIGN_NETLIST $(ALIGN_DIR)/cells.v $(ALIGN_MACRO_MODELS) $(ALIGN_NETLIST_FILE) $(ALIGN_PARTITION_RTL)
else
ALIGN_DESIGN := $(wildcard sim/cells/*.v) $(ALIGN_MACRO_MODELS) $(ALIGN_RTL)
endif

# the bench is built as the sign-off command builds it, plus the forcing module as a second top
ALIGN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(ALIGN_JOBS) --x-initial unique \
  --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY=
ALIGN_RUN_ARGS := +verilator+rand+reset+2 +verilator+seed+$(ALIGN_SEED)

# a run passes when its last line before the simulator's report is BENCH PASS and no
# line says BENCH FAIL; a crash leaves neither
align_passed = test "$$(grep -v '^- ' $(1) | tail -1)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(1)
align_failed = grep -v '^- ' $(1) | tail -1 | grep -q "^BENCH FAIL"

$(ALIGN_DIR)/cells.v: $(ALIGN_CELL_MODELS)
	@mkdir -p $(@D)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done > $@

.PHONY: check-align-forced check-align-forced-negative check-align-mutant check-align-mode check-align-mode-mutants
.PHONY: align-build-forced align-build-plain

align-build-forced: $(if $(ALIGN_NETLIST),$(ALIGN_DIR)/cells.v)
	@test -f $(ALIGN_NETLIST_FILE) || test -z "$(ALIGN_NETLIST)" || { echo "FAIL: no netlist $(ALIGN_NETLIST_FILE)"; exit 1; }
	@mkdir -p $(ALIGN_DIR)/$(ALIGN_VARIANT)
	$(ALIGN_VERILATOR) --Mdir $(ALIGN_DIR)/$(ALIGN_VARIANT)/forced -o bench $(ALIGN_DESIGN) $(ALIGN_BENCH) \
	  tests/align/align_force.sv > $(ALIGN_DIR)/$(ALIGN_VARIANT)/build_forced.log 2>&1 \
	  || { tail -20 $(ALIGN_DIR)/$(ALIGN_VARIANT)/build_forced.log; exit 1; }

align-build-plain: $(if $(ALIGN_NETLIST),$(ALIGN_DIR)/cells.v)
	@mkdir -p $(ALIGN_DIR)/$(ALIGN_VARIANT)
	$(ALIGN_VERILATOR) --top-module txdfe_tb --Mdir $(ALIGN_DIR)/$(ALIGN_VARIANT)/plain -o bench $(ALIGN_DESIGN) \
	  $(ALIGN_BENCH) > $(ALIGN_DIR)/$(ALIGN_VARIANT)/build_plain.log 2>&1 \
	  || { tail -20 $(ALIGN_DIR)/$(ALIGN_VARIANT)/build_plain.log; exit 1; }

# a run is named by its test, or by test:case for the MODE write cases, and its wall time is
# kept beside its log
ALIGN_TIME := /usr/bin/time -f %e
align_args = +test=$(firstword $(subst :, ,$(1))) $(addprefix +mode=,$(word 2,$(subst :, ,$(1)))) $(ALIGN_RUN_ARGS) \
  +period_ns=$(ALIGN_PERIOD)
align_log = $(subst :,_,$(1)).log

# each forced test must see only the forced partition's bit, its clear, and no new flag in
# the half subframe after it; each MODE write case must see the bit only where the mark must
# be checked; the runs go side by side
check-align-forced: align-build-forced
	@$(foreach run,$(ALIGN_FORCED_RUNS),$(ALIGN_TIME) -o $(ALIGN_DIR)/$(ALIGN_VARIANT)/$(call align_log,$(run)).time \
	  $(ALIGN_DIR)/$(ALIGN_VARIANT)/forced/bench $(call align_args,$(run)) \
	  > $(ALIGN_DIR)/$(ALIGN_VARIANT)/$(call align_log,$(run)) 2>&1 & ) wait
	@status=0; for run in $(subst :,_,$(ALIGN_FORCED_RUNS)); do \
	  log=$(ALIGN_DIR)/$(ALIGN_VARIANT)/$$run.log; \
	  grep -E "^align_force: [^r]|after the forced fault: alignment|^MODE|^SYNTH|^synthesizer|^reference mark|BENCH FAIL|^test .*cycles" $$log | head -14; \
	  if $(call align_passed,$$log); then echo "$(ALIGN_VARIANT) $$run: BENCH PASS in $$(cat $$log.time) s"; \
	  else echo "$(ALIGN_VARIANT) $$run: failed, see $$log"; status=1; fi; \
	done; exit $$status

# the MODE write cases unforced, on the bench alone: ERROR[25:20] must read 0
check-align-mode: align-build-plain
	@$(foreach case,$(ALIGN_MODE_CASES),$(ALIGN_TIME) -o $(ALIGN_DIR)/$(ALIGN_VARIANT)/mode_$(case).log.time \
	  $(ALIGN_DIR)/$(ALIGN_VARIANT)/plain/bench $(call align_args,mode:$(case)) \
	  > $(ALIGN_DIR)/$(ALIGN_VARIANT)/mode_$(case).log 2>&1 & ) wait
	@status=0; for case in $(ALIGN_MODE_CASES); do \
	  log=$(ALIGN_DIR)/$(ALIGN_VARIANT)/mode_$$case.log; \
	  grep -E "^MODE|^SYNTH|^forward and|^reference mark|^ERROR reads|BENCH FAIL|^test .*cycles" $$log | head -10; \
	  if $(call align_passed,$$log); then echo "$(ALIGN_VARIANT) mode $$case: BENCH PASS in $$(cat $$log.time) s"; \
	  else echo "$(ALIGN_VARIANT) mode $$case: failed, see $$log"; status=1; fi; \
	done; exit $$status

# the same tests without the forcing module, and with the late mark on another partition,
# must fail; so must the late mark that the first MODE case expects, when nothing forces it
check-align-forced-negative: align-build-forced align-build-plain
	@for test in $(ALIGN_TESTS); do \
	  $(ALIGN_DIR)/$(ALIGN_VARIANT)/plain/bench +test=$$test $(ALIGN_RUN_ARGS) +period_ns=$(ALIGN_PERIOD) \
	    > $(ALIGN_DIR)/$(ALIGN_VARIANT)/negative_$$test.log 2>&1 & \
	done; \
	$(ALIGN_DIR)/$(ALIGN_VARIANT)/plain/bench $(call align_args,mode_force:enable_late) \
	  > $(ALIGN_DIR)/$(ALIGN_VARIANT)/negative_mode.log 2>&1 & \
	$(ALIGN_DIR)/$(ALIGN_VARIANT)/forced/bench +test=force_mark +force_partition=2 +force_at=3 $(ALIGN_RUN_ARGS) \
	  +period_ns=$(ALIGN_PERIOD) > $(ALIGN_DIR)/$(ALIGN_VARIANT)/negative_other.log 2>&1; wait
	@status=0; for run in $(ALIGN_TESTS) mode other; do \
	  log=$(ALIGN_DIR)/$(ALIGN_VARIANT)/negative_$$run.log; \
	  grep "BENCH FAIL" $$log | head -3; \
	  if $(call align_failed,$$log); then echo "as it must: $$run fails"; \
	  else echo "FAIL: $$run did not fail, see $$log"; status=1; fi; \
	done; exit $$status

# sb_timing's queue pointer stepping by 3 instead of 1, which changes only smp_first, on a
# copy of the RTL; some run of the bench that catches it must fail
ALIGN_MUTANT_DIR := $(ALIGN_DIR)/mutant
ALIGN_MUTANT_RUNS := $(shell jq -r '.bench.plusargs[] | select(startswith("+test=clip"))' designs/txdfe.json | tr ' ' '~')

check-align-mutant:
	@rm -rf $(ALIGN_MUTANT_DIR)
	@mkdir -p $(ALIGN_MUTANT_DIR)
	@cp -r rtl $(ALIGN_MUTANT_DIR)/rtl
	@sed -i "s/due_write <= due_write + 3'd1;/due_write <= due_write + 3'd3;/" $(ALIGN_MUTANT_DIR)/rtl/subband/sb_timing.sv
	@changed=$$(diff rtl/subband/sb_timing.sv $(ALIGN_MUTANT_DIR)/rtl/subband/sb_timing.sv | grep -c '^>'); \
	  diff -r -q rtl $(ALIGN_MUTANT_DIR)/rtl; \
	  if [ "$$changed" != 1 ]; then echo "FAIL: the mutant edit changed $$changed lines of sb_timing.sv"; exit 1; fi
	@test -n "$(ALIGN_MUTANT_RUNS)" || { echo "FAIL: designs/txdfe.json has no run to play"; exit 1; }
	$(ALIGN_VERILATOR) --top-module txdfe_tb --Mdir $(ALIGN_MUTANT_DIR)/obj -o bench $(wildcard sim/cells/*.v) \
	  $(ALIGN_MACRO_MODELS) $(patsubst rtl/%,$(ALIGN_MUTANT_DIR)/rtl/%,$(ALIGN_RTL)) $(ALIGN_BENCH) \
	  > $(ALIGN_MUTANT_DIR)/build.log 2>&1 || { tail -20 $(ALIGN_MUTANT_DIR)/build.log; exit 1; }
	@caught=0; index=0; for run in $(ALIGN_MUTANT_RUNS); do \
	  index=$$((index + 1)); log=$(ALIGN_MUTANT_DIR)/run$$index.log; \
	  $(ALIGN_MUTANT_DIR)/obj/bench $$(echo $$run | tr '~' ' ') +period_ns=$(ALIGN_PERIOD) > $$log 2>&1; \
	  grep "BENCH FAIL" $$log | head -6; \
	  if $(call align_failed,$$log); then echo "caught by $$(echo $$run | tr '~' ' ')"; caught=1; \
	  else echo "not caught by $$(echo $$run | tr '~' ' '): $$(grep -v '^- ' $$log | tail -1)"; fi; \
	done; test $$caught -eq 1

# two mutants of align_check on copies of the RTL, each of which some forced MODE write case
# must catch: a settling count one short, and the forward's wait dropped from the disarming;
# the cases of one mutant run side by side, the mutants one after the other
ALIGN_MODE_MUTANTS := settle_short forward_kept
ALIGN_MODE_EDIT_settle_short := s/MODE_SETTLE_CYCLES = 4'd15;/MODE_SETTLE_CYCLES = 4'd14;/
ALIGN_MODE_EDIT_forward_kept := s/~mode_enable | mode_write | forward_waiting | settling;/~mode_enable | mode_write | settling;/

check-align-mode-mutants:
	@status=0; for mutant in $(ALIGN_MODE_MUTANTS); do \
	  dir=$(ALIGN_DIR)/mode_mutant/$$mutant; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  case $$mutant in settle_short) edit="$(ALIGN_MODE_EDIT_settle_short)";; *) edit="$(ALIGN_MODE_EDIT_forward_kept)";; esac; \
	  sed -i "$$edit" $$dir/rtl/top/align_check.sv; \
	  changed=$$(diff rtl/top/align_check.sv $$dir/rtl/top/align_check.sv | grep -c '^>'); \
	  if [ "$$changed" != 1 ] || ! diff -r -q rtl $$dir/rtl | grep -q "^Files .*align_check.sv differ$$" \
	    || [ "$$(diff -r -q rtl $$dir/rtl | wc -l)" != 1 ]; then \
	    echo "FAIL: the $$mutant edit changed $$changed lines"; status=1; continue; fi; \
	done; exit $$status
	@$(foreach mutant,$(ALIGN_MODE_MUTANTS),$(ALIGN_VERILATOR) --Mdir $(ALIGN_DIR)/mode_mutant/$(mutant)/obj -o bench \
	  $(wildcard sim/cells/*.v) $(ALIGN_MACRO_MODELS) $(patsubst rtl/%,$(ALIGN_DIR)/mode_mutant/$(mutant)/rtl/%,$(ALIGN_RTL)) \
	  $(ALIGN_BENCH) tests/align/align_force.sv > $(ALIGN_DIR)/mode_mutant/$(mutant)/build.log 2>&1 \
	  || { tail -20 $(ALIGN_DIR)/mode_mutant/$(mutant)/build.log; exit 1; } &) wait
	@$(foreach mutant,$(ALIGN_MODE_MUTANTS),test -x $(ALIGN_DIR)/mode_mutant/$(mutant)/obj/bench \
	  || { echo "FAIL: the $(mutant) bench was not built"; exit 1; };)
	@$(foreach mutant,$(ALIGN_MODE_MUTANTS),$(foreach case,$(ALIGN_MODE_CASES), \
	  $(ALIGN_DIR)/mode_mutant/$(mutant)/obj/bench $(call align_args,mode_force:$(case)) \
	  > $(ALIGN_DIR)/mode_mutant/$(mutant)/$(case).log 2>&1 &) wait;)
	@status=0; for mutant in $(ALIGN_MODE_MUTANTS); do \
	  caught=0; for case in $(ALIGN_MODE_CASES); do \
	    log=$(ALIGN_DIR)/mode_mutant/$$mutant/$$case.log; \
	    if $(call align_failed,$$log); then echo "$$mutant caught by $$case: $$(grep -m1 'BENCH FAIL' $$log)"; caught=1; \
	    elif $(call align_passed,$$log); then echo "$$mutant not caught by $$case"; \
	    else echo "FAIL: $$mutant $$case ended without a verdict, see $$log"; status=1; fi; \
	  done; \
	  if [ $$caught = 0 ]; then echo "FAIL: $$mutant survives every MODE write case"; status=1; fi; \
	done; exit $$status
