# txdfe build: synthesis and layout of each level under build/<level>/
LEVELS := subband txdfe
STAGES := synth floorplan grid scan place cts groute route eco final gds picture
CHECKS := check-floorplan check-floorplan-negative check-slvt early final-timing
VIEWS := views

# levels run one at a time, each with its own thread limit
.NOTPARALLEL:

.PHONY: all help
all: place-subband

help:
	@echo "targets: <stage>-<level> for stage in $(STAGES) and level in $(LEVELS)"
	@echo "         check-floorplan-<level>, check-slvt-<level>, early-<level>, views-<level>"
	@echo "         check-floorplan-negative-<level>: the floorplan check on the checked DEF and on damaged copies"
	@echo "         flow-ci: every level through the final stage, its checks and the gate"
	@echo "         check-flow-gate-negative: the gate on copies of the final reports, as built and damaged"
	@echo "         flat-timing, check-clock: both levels' final netlists and SPEF timed flat"
	@echo "         port-budgets: the partition's port groups against its budgets, alone and in each placement"
	@echo "         signoff: both levels to GDS, the sign-off command on each, and the project's checks"
	@echo "         handoff: each level's views for chip integration, built from the final databases and checked"
	@echo "         check-gating-<level>: clock gating coverage of the level's synthesized netlist against the specification"
	@echo "         check-gating-negative: the coverage check on a small netlist and on damaged copies of it"
	@echo "         check-icg-model: the clock gate's simulation model against the cell's Liberty, and damaged copies"
	@echo "         check-align-forced, check-align-forced-negative: alignment faults forced at a partition's output"
	@echo "         port (ALIGN_NETLIST=1 on the routed top; check-align-netlist), and the same runs unforced"
	@echo "         check-align-mutant: the partition's smp_first mutant, caught by the top's testbench"
	@echo "         check-align-mode: MODE writes placed against a reference mark, unforced"
	@echo "         check-align-mode-mutants: two mutants of the check's arming, caught by the forced MODE write runs"
	@echo "         check-cell-models: every cell kind of the routed netlists in each set of models that a run takes, against the kit's Liberty"
	@echo "         check-time-long, check-time-mutant: TIME read across bit 21's changes, and its timing_gen mutant"
	@echo "         check-spares-negative: the floorplan and chain checks on damaged copies of each level"
	@echo "         check-coupling: every bus segment timed flat with the coupling estimate (late x2, early x0, clock x1)"
	@echo "         check-coupling-negative: the coupling check on damaged SPEF and report copies"

# one sub-make per level, so that each reads its own settings
define level_stage
.PHONY: $(1)-$(2)
$(1)-$(2):
	+$$(MAKE) --no-print-directory -f flow/common/level.mk LEVEL=$(2) $(1)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES) $(CHECKS) $(VIEWS),$(eval $(call level_stage,$(stage),$(level)))))

# the top reads the partition's abstract and timing views
$(foreach stage,$(STAGES) $(CHECKS),$(stage)-txdfe): views-subband

# CI: each level in turn at full size through detailed routing and the final
# reports, then its floorplan, SLVT and early sign-off checks; -k lets every
# level report before the gate fails the run on what signoff/pending does not list
CI_TARGETS := $(foreach level,$(LEVELS),$(foreach step,final final-timing check-floorplan check-slvt early,$(step)-$(level)))
.PHONY: flow-ci
flow-ci:
	+$(MAKE) -k $(CI_TARGETS); status=$$?; scripts/flow_gate $(LEVELS) && exit $$status

# the gate on copies of the final reports, as built and with damaged layout reports
.PHONY: check-flow-gate-negative
check-flow-gate-negative:
	scripts/flow_gate_negative $(LEVELS)

# timing of the top and its partitions flat, on both levels' final netlists and
# SPEF, one session a mode, and the clock across both levels; they read the
# routed databases as they stand and build nothing
.PHONY: flat-timing check-clock port-budgets coupling-timing check-coupling check-coupling-negative
flat-timing check-clock port-budgets coupling-timing check-coupling check-coupling-negative:
	+$(MAKE) --no-print-directory -j 2 -f flow/common/level.mk LEVEL=txdfe $@

# the project's test command: model, bench and mutants, the flow at full size,
# equivalence, flat timing and the project's own checks; every step runs, then
# the count
TEST_STEPS := model-test check-fir check-icg-model bench-test check-gating-negative flow-ci check-flow-gate-negative check-cell-models check-gating-subband check-gating-txdfe \
  check-spares-negative equiv-subband equiv-txdfe flat-timing check-clock check-project check-align-forced \
  check-align-mode check-align-forced-negative check-align-mutant
.PHONY: test model-test bench-test $(TEST_STEPS)
test:
	@pass=0; fail=0; \
	for step in $(TEST_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# lock, design, bench and mutants of the top; the partition shares the bench
bench-test:
	signoff run signoff/txdfe.toml --only lock,design,bench,coverage,mutants --out build/signoff/txdfe.ci -j 8
	signoff run signoff/subband.toml --only lock,design --out build/signoff/subband.ci -j 4

# sign-off: both levels built to GDS with the partition's views, the sign-off
# command on the partition and then on the top, and the project's own checks;
# every step runs, and any that fails or can't run fails the target. The project's
# checks read the routed netlists and DEF. The runs
# are compared with runs/signoff.csv; SIGNOFF_RECORD=1 writes their figures there
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(filter 1,$(SIGNOFF_RECORD)),--record)
SIGNOFF_STEPS := signoff-build signoff-subband signoff-txdfe flat-timing check-clock check-project \
  check-floorplan-subband check-floorplan-txdfe check-slvt-subband check-slvt-txdfe check-gating-subband \
  check-gating-txdfe check-gating-negative check-icg-model check-cell-models check-align-forced check-align-mode \
  check-align-mode-mutants check-align-netlist check-time-long check-time-mutant check-coupling check-coupling-negative \
  signoff-pending
SIGNOFF_CHECK_VARS := CHECK_STAGE=10_final SLVT_STAGE=10_final 'CHECK_DEF=$$(BUILD_DIR)/10_final.def'
.PHONY: signoff signoff-build signoff-subband signoff-txdfe signoff-pending
signoff:
	@pass=0; fail=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_CHECK_VARS); then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "sign-off step failed: $$step"; fi; \
	done; \
	echo "sign-off: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

signoff-build:
	+$(MAKE) --no-print-directory gds-subband views-subband gds-txdfe picture-txdfe

# a run's verdict is its last line; only SIGNOFF PASS passes
signoff-subband signoff-txdfe:
	signoff run signoff/$(@:signoff-%=%).toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-$(@:signoff-%=%).log
	@tail -1 build/signoff-$(@:signoff-%=%).log | grep -q "^SIGNOFF PASS"

# the alignment runs on the routed top, whose partitions run from their RTL: the
# forced faults and the MODE cases unforced
.PHONY: check-align-netlist
check-align-netlist:
	+$(MAKE) --no-print-directory check-align-forced check-align-mode ALIGN_NETLIST=1

# an open item passes a project check but is no sign-off
signoff-pending:
	@if grep -v '^\s*$$' signoff/pending; then echo "signoff/pending lists open items"; exit 1; fi
	@echo "signoff/pending is empty"

# power at TT of both cases over their checked samples, summed over the six
# partition runs and the top's own cells (flow/common/power.mk); power-1.1 reads
# release 1.1's layouts, built at its commit by release-1.1-build
.PHONY: power power-1.1 release-1.1-build
power:
	+$(MAKE) --no-print-directory -k -j 7 -f flow/common/power.mk power

power-1.1:
	+$(MAKE) --no-print-directory -k -j 7 -f flow/common/power.mk power POWER_RELEASE=1.1 \
	  POWER_BUILD=build/r11 POWER_SOURCE=build/r11/src

# release 1.1's partition and ECO top, from its own commit in a folder of its own,
# with this tree's cases (the partial case is new) beside its sources
RELEASE_11 := 85b2acd
release-1.1-build:
	rm -rf build/r11
	git worktree prune
	git worktree add --detach build/r11/checkout $(RELEASE_11)
	mkdir -p build/r11/checkout/build
	$(MAKE) -C build/r11/checkout gds-subband views-subband eco1
	mkdir -p build/r11/txdfe
	cp -a build/r11/checkout/build/subband build/r11/subband
	cd build/r11/checkout/build/txdfe_eco1 && cp 1_synth.v 10_final.def 10_final.v 10_final.spef txdfe.gds ../../../txdfe/
	git archive $(RELEASE_11) | (mkdir -p build/r11/src && tar -x -C build/r11/src)
	rm -rf build/r11/src/tests/cases
	cp -a tests/cases build/r11/src/tests/cases

# the README's picture, from the top's routed layout
.PHONY: readme-picture
readme-picture: picture-txdfe
	convert build/txdfe/txdfe.png -colors 64 PNG8:doc/txdfe.png

# the floorplan and chain checks of each level on damaged copies of its placed
# design: a spare in use, and at the top a revision pair pulled apart
SPARE_NEGATIVE_CHECKS := $(foreach level,$(LEVELS),check-floorplan-negative-$(level) check-scan-negative-$(level))
.PHONY: check-spares-negative
check-spares-negative:
	@status=0; for check in $(SPARE_NEGATIVE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

include tools/checks.mk
include tests/align/align.mk
include tests/time/time.mk
include tests/cells/cells.mk
include tools/equiv.mk
include flow/common/handoff.mk

# the FIR alone against its formula: lengths, rates, swaps and withdrawn swaps
FIR_FILES := rtl/txdfe_pkg.sv sim/macros/fakeram7_64x256.sv sim/cells/ICGx1_ASAP7_75t_R.v rtl/common/sram_64x256.sv \
  rtl/common/clock_gate.sv $(wildcard rtl/subband/fir*.sv) tests/fir/fir_tb.sv
.PHONY: check-fir
check-fir:
	mkdir -p build/checks/fir
	verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module tb \
	  -Mdir build/checks/fir/obj $(FIR_FILES) > build/checks/fir/build.log 2>&1 || { tail -20 build/checks/fir/build.log; exit 1; }
	build/checks/fir/obj/Vtb > build/checks/fir/run.log 2>&1 || { tail -20 build/checks/fir/run.log; exit 1; }
	build/checks/fir/obj/Vtb +sweep +samples=560 > build/checks/fir/sweep.log 2>&1 || { tail -20 build/checks/fir/sweep.log; exit 1; }
	grep -h "checked" build/checks/fir/run.log build/checks/fir/sweep.log

# the clock gate's simulation model, which the FIR unit bench, the four-state run
# and the scan shift runs take, against the cell's Liberty statetable over every sequence of three input
# steps; then damaged copies of the model, each of which must fail, and a table
# that can't be read
ICG_CELL := ICGx1_ASAP7_75t_R
ICG_MODEL := sim/cells/$(ICG_CELL).v
ICG_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
ICG_DIR := build/checks/icg
.PHONY: check-icg-model
check-icg-model:
	@mkdir -p $(ICG_DIR)
	scripts/icg_vectors --liberty $(ICG_LIBERTY) --cell $(ICG_CELL) --out $(ICG_DIR)/steps.txt
	@sed 's/if (!CLK)/if (CLK)/' $(ICG_MODEL) > $(ICG_DIR)/open_high.v
	@sed 's/ENA | SE/ENA/' $(ICG_MODEL) > $(ICG_DIR)/no_test_enable.v
	@sed 's/if (!CLK) begin/begin/' $(ICG_MODEL) > $(ICG_DIR)/no_latch.v
	@sed 's/H - - : - : N/H - - : - : X/' $(ICG_LIBERTY) > $(ICG_DIR)/bad_table.lib
	@status=0; \
	run() { \
	  verilator --binary --timing --build-jobs 4 -Wno-fatal --top-module icg_model_tb -Mdir $(ICG_DIR)/$$1 \
	    $$2 tests/icg/icg_model_tb.sv > $(ICG_DIR)/$$1.build.log 2>&1 || { tail -5 $(ICG_DIR)/$$1.build.log; return 2; }; \
	  $(ICG_DIR)/$$1/Vicg_model_tb +steps=$(ICG_DIR)/steps.txt > $(ICG_DIR)/$$1.log 2>&1; \
	}; \
	if run model $(ICG_MODEL) && grep -q "^ICG MODEL PASS" $(ICG_DIR)/model.log; then \
	  echo "passed as it must: $$(grep -h "ICG MODEL" $(ICG_DIR)/model.log)"; \
	else echo "FAIL: $(ICG_MODEL) differs from the cell"; head -10 $(ICG_DIR)/model.log; status=1; fi; \
	for damaged in open_high no_test_enable no_latch; do \
	  if cmp -s $(ICG_DIR)/$$damaged.v $(ICG_MODEL); then echo "FAIL: $$damaged is not damaged"; status=1; continue; fi; \
	  run $$damaged $(ICG_DIR)/$$damaged.v; result=$$?; \
	  if [ $$result -eq 1 ] && grep -q "ICG MODEL FAIL" $(ICG_DIR)/$$damaged.log; then \
	    echo "failed as it must: $$damaged: $$(grep -o "ICG MODEL FAIL.*" $(ICG_DIR)/$$damaged.log)"; \
	  else echo "FAIL: $$damaged gave exit $$result"; status=1; fi; \
	done; \
	scripts/icg_vectors --liberty $(ICG_DIR)/bad_table.lib --cell $(ICG_CELL) --out $(ICG_DIR)/bad_steps.txt \
	  > $(ICG_DIR)/bad_table.log 2>&1; result=$$?; \
	if [ $$result -eq 2 ]; then echo "failed as it must: bad_table: $$(tail -1 $(ICG_DIR)/bad_table.log)"; \
	else echo "FAIL: bad_table gave exit $$result"; status=1; fi; \
	exit $$status

# clock gating coverage of each level's synthesized netlist against the
# specification's clock gate table; the top reads the partition's timing view
GATING_DIR := build/checks/gating
GATING_LIBERTY_txdfe := --liberty build/subband/subband_slow.lib
.PHONY: check-gating-subband check-gating-txdfe check-gating-negative
check-gating-subband check-gating-txdfe:
	@mkdir -p $(GATING_DIR)
	scripts/gate_coverage --level $(@:check-gating-%=%) --netlist build/$(@:check-gating-%=%)/1_synth.v \
	  --spec doc/specification.rst $(GATING_LIBERTY_$(@:check-gating-%=%)) --out $(GATING_DIR)/$(@:check-gating-%=%).tsv

# the check on a small netlist as it stands, then on damaged copies, each of
# which must fail for its own reason: the listed bank renamed, the accumulator
# with its addend tied low (so that it holds), the spare flop on the clock, the
# netlist cut short and a table row that cannot be read
NEGATIVE_DIR := $(GATING_DIR)/negative
check-gating-negative:
	@mkdir -p $(NEGATIVE_DIR)
	@scripts/gate_coverage --level subband --netlist tests/gating/gating.v --spec tests/gating/specification.rst \
	  --out $(NEGATIVE_DIR)/intact.tsv > $(NEGATIVE_DIR)/intact.log 2>&1 || { cat $(NEGATIVE_DIR)/intact.log; exit 1; }
	@diff tests/gating/expected.tsv $(NEGATIVE_DIR)/intact.tsv || { echo "FAIL: counts of the intact netlist differ"; exit 1; }
	@echo "passed as it must: intact: $$(tail -1 $(NEGATIVE_DIR)/intact.log)"
	@sed 's/u_hold\.data_q/u_hold.spare_q/' tests/gating/gating.v > $(NEGATIVE_DIR)/renamed.v
	@sed "s/\.B(accumulate)/.B(1'b0)/" tests/gating/gating.v > $(NEGATIVE_DIR)/no_addend.v
	@sed 's/spare_g0_sdfh (\.CLK(spare_g0_low)/spare_g0_sdfh (.CLK(clk)/' tests/gating/gating.v > $(NEGATIVE_DIR)/spare_clocked.v
	@head -n 40 tests/gating/gating.v > $(NEGATIVE_DIR)/truncated.v
	@sed 's/^     - 9$$/     - nine/' tests/gating/specification.rst > $(NEGATIVE_DIR)/bad_row.rst
	@status=0; \
	expect() { \
	  if cmp -s $$1 $$2; then echo "FAIL: $$1 is not damaged"; status=1; return; fi; \
	  scripts/gate_coverage --level subband --netlist $$3 --spec $$4 > $$1.log 2>&1; result=$$?; \
	  if [ $$result -eq $$5 ] && grep -q "$$6" $$1.log; then echo "failed as it must: $$(basename $$1): $$(tail -1 $$1.log)"; \
	  else echo "FAIL: $$1 gave exit $$result without /$$6/"; status=1; fi; \
	}; \
	expect $(NEGATIVE_DIR)/renamed.v tests/gating/gating.v $(NEGATIVE_DIR)/renamed.v tests/gating/specification.rst 1 "u_hold.spare_q .*NOT LISTED"; \
	expect $(NEGATIVE_DIR)/no_addend.v tests/gating/gating.v $(NEGATIVE_DIR)/no_addend.v tests/gating/specification.rst 1 "u_acc.total_q .*NOT LISTED"; \
	expect $(NEGATIVE_DIR)/spare_clocked.v tests/gating/gating.v $(NEGATIVE_DIR)/spare_clocked.v tests/gating/specification.rst 1 "spare_g0_sdfh.CLK is on net clk"; \
	expect $(NEGATIVE_DIR)/truncated.v tests/gating/gating.v $(NEGATIVE_DIR)/truncated.v tests/gating/specification.rst 2 "ends inside module"; \
	expect $(NEGATIVE_DIR)/bad_row.rst tests/gating/specification.rst tests/gating/gating.v $(NEGATIVE_DIR)/bad_row.rst 2 "is not a count"; \
	exit $$status
