# release 1.1: the patched sources, their synthesis and the ECO on the released
# top's routed database, under build/txdfe_eco1
ECO1_SRC := build/eco1/src
ECO1_PATCH := eco/release-1.1.patch
ECO1_DIR := build/txdfe_eco1
ECO1_JSON := designs/txdfe_eco1.json
ECO1_LEVEL := -f flow/common/level.mk LEVEL=txdfe DESIGN_JSON=$(ECO1_JSON) BUILD_DIR=$(ECO1_DIR)
ECO1_STAGES := -f flow/txdfe/eco1/stages.mk

# the level makefile's checks on the ECO's layout, which they read as it stands
ECO1_CHECKS := $(ECO1_LEVEL) -f tools/checks.mk -o $(ECO1_DIR)/10_final.odb

# a fresh copy each time, so that the patch applies to the frozen sources only;
# the model's tests read the cases under tests/
.PHONY: eco1-src
eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)

.PHONY: synth-txdfe_eco1 eco1 eco1-gds eco1-check eco1-check-negative
synth-txdfe_eco1: eco1-src views-subband
	+$(MAKE) --no-print-directory $(ECO1_LEVEL) synth

# the ECO starts from the release's final database; its GDS takes the
# partition's, which only the sign-off build makes
eco1: final-txdfe synth-txdfe_eco1
	+$(MAKE) --no-print-directory $(ECO1_STAGES) final

eco1-gds: eco1 gds-subband
	+$(MAKE) --no-print-directory $(ECO1_STAGES) gds

eco1-check: eco1
	+$(MAKE) --no-print-directory $(ECO1_STAGES) check

eco1-check-negative: eco1
	+$(MAKE) --no-print-directory $(ECO1_STAGES) negative

# the patched model, and the patched bench on the patched RTL
.PHONY: model-test-eco1 bench-test-eco1 bench-eco1
model-test-eco1: eco1-src
	cd $(ECO1_SRC) && python3 model/test_model.py

bench-test-eco1: eco1-src
	signoff run signoff/txdfe_eco1.toml --only lock,design,bench --out build/signoff/txdfe_eco1.ci -j 8

bench-eco1: eco1-src
	signoff run signoff/txdfe_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/txdfe_eco1.bench -j 8

# the ECO's final netlist against the patched RTL
.PHONY: equiv-txdfe_eco1
equiv-txdfe_eco1: eco1
	+$(MAKE) --no-print-directory $(ECO1_LEVEL) -f tools/equiv.mk -o $(ECO1_DIR)/10_final.odb EQUIV_STAGE=10_final equiv

# the project's own checks on the ECO's layout, as on the release's
.PHONY: flat-timing-eco1 check-clock-eco1 check-floorplan-eco1 check-slvt-eco1 check-project-eco1
flat-timing-eco1 check-clock-eco1:
	+$(MAKE) --no-print-directory -j 2 $(ECO1_CHECKS) $(@:%-eco1=%)

check-floorplan-eco1 check-slvt-eco1:
	+$(MAKE) --no-print-directory $(ECO1_CHECKS) $(@:%-eco1=%)

ECO1_PROJECT_CHECKS := check-xprop-eco1 check-scan-eco1 check-stages-eco1 check-channels-eco1
.PHONY: $(ECO1_PROJECT_CHECKS)
check-project-eco1:
	@pass=0; fail=0; \
	for check in $(ECO1_PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "check failed: $$check"; fi; \
	done; \
	echo "project checks on the ECO: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

check-xprop-eco1: eco1-src
	+$(MAKE) --no-print-directory check-xprop XPROP_DIR=build/xprop_eco1 \
	  XPROP_SOURCES="$(shell jq -r '.files[]' $(ECO1_JSON)) sim/cells/ICGx1_ASAP7_75t_R.v $(wildcard sim/macros/*.sv) tests/xprop/txdfe_xprop_tb.sv"

check-scan-eco1 check-stages-eco1 check-channels-eco1:
	+$(MAKE) --no-print-directory $(ECO1_CHECKS) CHECK_STAGE=10_final CHECK_DEF=$(ECO1_DIR)/10_final.def \
	  $(patsubst %-eco1,%,$@)

# sign-off of release 1.1
.PHONY: signoff-txdfe_eco1
signoff-txdfe_eco1:
	signoff run signoff/txdfe_eco1.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-txdfe_eco1.log
	@tail -1 build/signoff-txdfe_eco1.log | grep -q "^SIGNOFF PASS"

# views of release 1.1's top beside the release's, with the partition's views
# of the release
.PHONY: handoff-txdfe_eco1 check-handoff-negative-txdfe_eco1
handoff-txdfe_eco1: handoff-subband eco1-gds
	+$(MAKE) --no-print-directory -f flow/common/level.mk -f flow/common/handoff.mk LEVEL=txdfe FINAL_DIR=$(ECO1_DIR) \
	  HANDOFF_DIR=build/handoff/txdfe_eco1 HANDOFF_SIGNOFF_REPORT=build/signoff/txdfe_eco1/report.json handoff

check-handoff-negative-txdfe_eco1: handoff-txdfe_eco1
	+$(MAKE) --no-print-directory -f flow/common/level.mk -f flow/common/handoff.mk LEVEL=txdfe FINAL_DIR=$(ECO1_DIR) \
	  HANDOFF_DIR=build/handoff/txdfe_eco1 HANDOFF_SIGNOFF_REPORT=build/signoff/txdfe_eco1/report.json check-handoff-negative
