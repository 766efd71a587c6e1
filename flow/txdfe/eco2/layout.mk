# release 2.2: the patched sources' synthesis onto the spare kinds and the
# metal-only ECO on release 2.1's routed top, under build/txdfe_eco2; the
# patched copy comes from eco2-src (patch.mk)
ECO2_DIR := build/txdfe_eco2
ECO2_JSON := designs/txdfe_eco2.json
ECO2_STAGES := -f flow/txdfe/eco2/stages.mk ECO2_JSON=$(ECO2_JSON) BUILD_DIR=$(ECO2_DIR)

# the level makefile's checks on the ECO's layout, which they read as it stands;
# the ECO's netlist and final database are never rebuilt there
ECO2_LEVEL := -f flow/common/level.mk LEVEL=txdfe DESIGN_JSON=$(ECO2_JSON) BUILD_DIR=$(ECO2_DIR) \
  -o $(ECO2_DIR)/1_synth.v -o $(ECO2_DIR)/10_final.odb
ECO2_CHECKS := $(ECO2_LEVEL) -f tools/checks.mk CHECK_STAGE=10_final SLVT_STAGE=10_final CHECK_DEF=$(ECO2_DIR)/10_final.def \
  SPARES_USED=$(ECO2_DIR)/eco/spares_used.txt

.PHONY: synth-txdfe_eco2 eco2 eco2-check eco2-check-negative eco2-touched eco2-picture
synth-txdfe_eco2: eco2-src views-subband
	+$(MAKE) --no-print-directory $(ECO2_STAGES) synth

# the ECO starts from release 2.1's final database; its GDS merge takes the
# partition's layout, which CI's flow does not stream on its own
eco2: final-txdfe gds-subband synth-txdfe_eco2
	+$(MAKE) --no-print-directory $(ECO2_STAGES) gds

eco2-check: eco2
	+$(MAKE) --no-print-directory $(ECO2_STAGES) check

eco2-check-negative: eco2
	+$(MAKE) --no-print-directory $(ECO2_STAGES) negative

eco2-touched: eco2
	+$(MAKE) --no-print-directory $(ECO2_STAGES) touched

eco2-picture: eco2
	+$(MAKE) --no-print-directory $(ECO2_STAGES) picture

# the ECO's final netlist against the patched RTL
.PHONY: equiv-txdfe_eco2
equiv-txdfe_eco2: eco2
	+$(MAKE) --no-print-directory $(ECO2_LEVEL) -f tools/equiv.mk EQUIV_STAGE=10_final equiv

# the project's own checks on the ECO's layout, as on the release's
.PHONY: flat-timing-eco2 check-clock-eco2 check-floorplan-eco2 check-slvt-eco2 check-project-eco2
flat-timing-eco2 check-clock-eco2:
	+$(MAKE) --no-print-directory -j 2 $(ECO2_CHECKS) $(@:%-eco2=%)

check-floorplan-eco2 check-slvt-eco2:
	+$(MAKE) --no-print-directory $(ECO2_CHECKS) $(@:%-eco2=%)

ECO2_PROJECT_CHECKS := check-xprop-eco2 check-scan-eco2 check-stages-eco2 check-channels-eco2
.PHONY: $(ECO2_PROJECT_CHECKS)
check-project-eco2:
	@pass=0; fail=0; \
	for check in $(ECO2_PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "check failed: $$check"; fi; \
	done; \
	echo "project checks on the ECO: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

check-xprop-eco2: eco2-src
	+$(MAKE) --no-print-directory check-xprop XPROP_DIR=build/xprop_eco2 \
	  XPROP_SOURCES="$(shell jq -r '.files[]' $(ECO2_JSON)) $(wildcard sim/cells/*.v) $(wildcard sim/macros/*.sv) \
	  $(ECO2_SRC)/tests/xprop/txdfe_xprop_tb.sv"

check-scan-eco2 check-stages-eco2 check-channels-eco2:
	+$(MAKE) --no-print-directory $(ECO2_CHECKS) $(patsubst %-eco2,%,$@)

# sign-off of release 2.2
.PHONY: signoff-txdfe_eco2
signoff-txdfe_eco2:
	signoff run signoff/txdfe_eco2.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-txdfe_eco2.log
	@tail -1 build/signoff-txdfe_eco2.log | grep -q "^SIGNOFF PASS"

# views of release 2.2's top beside the release's, with the partition's views
# of release 2.1
.PHONY: handoff-txdfe_eco2 check-handoff-negative-txdfe_eco2
handoff-txdfe_eco2: handoff-subband eco2
	+$(MAKE) --no-print-directory -f flow/common/level.mk -f flow/common/handoff.mk LEVEL=txdfe FINAL_DIR=$(ECO2_DIR) \
	  HANDOFF_DIR=build/handoff/txdfe_eco2 HANDOFF_SIGNOFF_REPORT=build/signoff/txdfe_eco2/report.json handoff

check-handoff-negative-txdfe_eco2: handoff-txdfe_eco2
	+$(MAKE) --no-print-directory -f flow/common/level.mk -f flow/common/handoff.mk LEVEL=txdfe FINAL_DIR=$(ECO2_DIR) \
	  HANDOFF_DIR=build/handoff/txdfe_eco2 HANDOFF_SIGNOFF_REPORT=build/signoff/txdfe_eco2/report.json check-handoff-negative
