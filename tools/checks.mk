# included by the Makefile, and again beside flow/common/level.mk for the checks
# that need a level's settings; the checks read what the flow has built and never
# start a stage of it

SIMULATOR := poppy sim --threads 4

# the cell model check's four-state runs (tests/cells/cells.mk), without the models' timing
CELLS_FOUR_STATE := poppy sim --threads 4 -nospecify
OPENROAD_CHECK := openroad -no_splash -exit

ifeq ($(filter flow/common/level.mk,$(MAKEFILE_LIST)),)

PROJECT_CHECKS := check-xprop $(foreach level,$(LEVELS),check-scan-$(level)) check-stages-txdfe check-channels-txdfe

.PHONY: check-project $(PROJECT_CHECKS)
check-project:
	@pass=0; fail=0; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "check failed: $$check"; fi; \
	done; \
	echo "project checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# four-state runs of the RTL from an unknown start through each reset
XPROP_DIR ?= build/xprop
XPROP_TESTS := both clk_first hclk_first
XPROP_SOURCES = $(shell jq -r '.files[]' designs/txdfe.json) $(wildcard sim/cells/*.v) \
  $(wildcard sim/macros/*.sv) tests/xprop/txdfe_xprop_tb.sv
check-xprop:
	@mkdir -p $(XPROP_DIR)
	@status=0; for test in $(XPROP_TESTS); do \
	  $(SIMULATOR) $(XPROP_SOURCES) --top txdfe_xprop_tb +test=$$test > $(XPROP_DIR)/$$test.log 2>&1 \
	    && grep -q "^XPROP PASS" $(XPROP_DIR)/$$test.log || status=1; \
	  result=$$(grep -E "XPROP (PASS|FAIL)" $(XPROP_DIR)/$$test.log | head -5); \
	  echo "$${result:-XPROP FAIL: $$test printed no result}"; \
	done; exit $$status

$(foreach level,$(LEVELS),check-scan-$(level)):
	+$(MAKE) --no-print-directory -f flow/common/level.mk -f tools/checks.mk LEVEL=$(@:check-scan-%=%) check-scan

SCAN_NEGATIVE_CHECKS := $(foreach level,$(LEVELS),check-scan-negative-$(level))
.PHONY: $(SCAN_NEGATIVE_CHECKS)
$(SCAN_NEGATIVE_CHECKS):
	+$(MAKE) --no-print-directory -f flow/common/level.mk -f tools/checks.mk LEVEL=$(@:check-scan-negative-%=%) \
	  check-scan-negative

check-stages-txdfe check-channels-txdfe:
	+$(MAKE) --no-print-directory -f flow/common/level.mk -f tools/checks.mk LEVEL=txdfe $(@:%-txdfe=%)

else

CHECK_STAGE ?= 5_place
CHECKS_DIR ?= $(BUILD_DIR)/checks
PARTITION_BUILD_DIR ?= build/$(PARTITION)
NETLISTS := $(BUILD_DIR)/$(CHECK_STAGE).v $(if $(PARTITION),$(PARTITION_BUILD_DIR)/$(CHECK_STAGE).v)
CELL_LEFS := $(foreach lef,$(SC_LEF) $(filter-out $(PARTITION_LEF),$(MACRO_LEFS)),--lef $(lef))

# kit cell models, one copy for each threshold flavour, since the kit ships RVT only
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
$(CHECKS_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done > $@

# scan shift through every chain of the level's netlist
.PHONY: check-scan
check-scan: $(CHECKS_DIR)/cells.v
	@for netlist in $(NETLISTS); do test -f $$netlist || { echo "SCAN FAIL: no netlist $$netlist"; exit 1; }; done
	scripts/netlist_walk chains --top $(DESIGN_TOP) $(CELL_LEFS) --plusargs $(CHECKS_DIR)/scan.plusargs \
	  $(if $(SPARES_USED),--spares-used $(SPARES_USED)) $(NETLISTS) \
	  > $(CHECKS_DIR)/scan_chains.txt 2>&1 || { cat $(CHECKS_DIR)/scan_chains.txt; exit 1; }
	@tail -1 $(CHECKS_DIR)/scan_chains.txt
	$(SIMULATOR) -nospecify $< $(wildcard sim/macros/*.sv) $(NETLISTS) tests/scan/scan_shift.sv \
	  tests/scan/$(DESIGN_TOP)_scan_tb.sv --top $(DESIGN_TOP)_scan_tb -f $(CHECKS_DIR)/scan.plusargs \
	  > $(CHECKS_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -E "^chain|SCAN (PASS|FAIL)" $(CHECKS_DIR)/scan_shift.log | head -40; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(CHECKS_DIR)/scan_shift.log

# the chain walk on a copy of the level's netlist with a spare register's clock
# pin moved from its tie cell to the clock port, which it must fail, then on the
# same copy with an ECO's list of used spares: it passes where the list names
# that register and fails where it names another
.PHONY: check-scan-negative
check-scan-negative:
	@test -f $(BUILD_DIR)/$(CHECK_STAGE).v || { echo "SCAN FAIL: no netlist $(BUILD_DIR)/$(CHECK_STAGE).v"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_negative
	@sed 's/spare_g0_sdfh (\.CLK(spare_g0_low)/spare_g0_sdfh (.CLK(clk)/' $(BUILD_DIR)/$(CHECK_STAGE).v \
	  > $(CHECKS_DIR)/scan_negative/spare_clock.v
	@! cmp -s $(BUILD_DIR)/$(CHECK_STAGE).v $(CHECKS_DIR)/scan_negative/spare_clock.v || { echo "FAIL: the copy is not damaged"; exit 1; }
	@scripts/netlist_walk chains --top $(DESIGN_TOP) $(CELL_LEFS) $(CHECKS_DIR)/scan_negative/spare_clock.v \
	  $(if $(PARTITION),$(PARTITION_BUILD_DIR)/$(CHECK_STAGE).v) > $(CHECKS_DIR)/scan_negative/spare_clock.log 2>&1; \
	  result=$$?; line=$$(grep -m1 "spare_g0_sdfh/CLK is on net clk" $(CHECKS_DIR)/scan_negative/spare_clock.log); \
	  if [ $$result -eq 2 ] && [ -n "$$line" ]; then echo "failed as it must: spare_clock.v: $$line"; \
	  else echo "FAIL: spare_clock.v gave exit $$result"; tail -3 $(CHECKS_DIR)/scan_negative/spare_clock.log; exit 1; fi
	@echo "SDFHx1_ASAP7_75t_R spare_g0_sdfh" > $(CHECKS_DIR)/scan_negative/used.txt
	@echo "SDFHx1_ASAP7_75t_R spare_g1_sdfh" > $(CHECKS_DIR)/scan_negative/used_other.txt
	@for list in used used_other; do \
	  scripts/netlist_walk chains --top $(DESIGN_TOP) $(CELL_LEFS) --spares-used $(CHECKS_DIR)/scan_negative/$$list.txt \
	    $(CHECKS_DIR)/scan_negative/spare_clock.v $(if $(PARTITION),$(PARTITION_BUILD_DIR)/$(CHECK_STAGE).v) \
	    > $(CHECKS_DIR)/scan_negative/$$list.log 2>&1; echo "$$list $$?"; \
	done > $(CHECKS_DIR)/scan_negative/lists.txt
	@if grep -qx "used 0" $(CHECKS_DIR)/scan_negative/lists.txt && grep -qx "used_other 2" $(CHECKS_DIR)/scan_negative/lists.txt; \
	  then echo "as it must: spare_clock.v passes where the ECO's list names the spare, and fails where it names another"; \
	  else echo "FAIL: the list of used spares: $$(tr '\n' ' ' < $(CHECKS_DIR)/scan_negative/lists.txt)"; exit 1; fi

# register stages from every partition's output register to the top's, in the
# synthesized netlist and in the layout's; smp_first ends at the alignment
# check's hub input register, which it must reach with its sample's valid
STAGE_NETLISTS ?= 1_synth $(CHECK_STAGE)
.PHONY: check-stages
check-stages:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for stage in $(sort $(STAGE_NETLISTS)); do \
	  echo "$$stage:"; \
	  scripts/netlist_walk stages --top $(DESIGN_TOP) --partition $(PARTITION) --pattern 'smp_*' --limit 8 \
	    --side 'smp_first@u_sum6.first_q*=smp_valid@u_sum6.valid_q*' \
	    $(CELL_LEFS) $(BUILD_DIR)/$$stage.v $(PARTITION_BUILD_DIR)/$$stage.v > $(CHECKS_DIR)/stages_$$stage.txt 2>&1 \
	    || status=1; \
	  cat $(CHECKS_DIR)/stages_$$stage.txt; \
	done; exit $$status

# channels between the partitions
.PHONY: check-channels
check-channels:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_DEF) || { echo "FAIL: no DEF $(CHECK_DEF)"; exit 1; }
	DEF_FILE=$(CHECK_DEF) $(OPENROAD_CHECK) scripts/check_channels.tcl > $(CHECKS_DIR)/channels.txt 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(CHECKS_DIR)/channels.txt; exit $$status

endif
