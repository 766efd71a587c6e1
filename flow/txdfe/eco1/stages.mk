# the ECO of release 1.1 on the released top's routed database; every stage
# saves its database under build/txdfe_eco1 and is redone when the content of
# its inputs changes
LEVEL := txdfe
include flow/common/platform.mk
include tools/tools.mk
include flow/txdfe/config.mk

BUILD_DIR ?= build/txdfe_eco1
START_DIR := build/txdfe
STAMPS := $(BUILD_DIR)/stamps_eco1
ECO1_START_DB := $(START_DIR)/10_final.odb
ECO1_START_SPEF := $(START_DIR)/10_final.spef
ECO1_TAP_BUFFER := BUFx2_ASAP7_75t_L
FLOW_LEVEL_DIR := flow/txdfe
DESIGN_TOP := txdfe
OPENROAD ?= openroad -no_splash -exit
ECO1_SCRIPTS := flow/txdfe/eco1
CONFIG := flow/common/platform.mk flow/txdfe/config.mk

ROUTED_SCRIPTS := flow/common/corners.tcl flow/common/open_stage.tcl flow/common/extract.tcl flow/common/report_timing.tcl \
  flow/common/report_clock.tcl $(CONFIG) $(SDC_FILE)
LEVEL_REPORTS := $(FLOW_LEVEL_DIR)/report_levels.tcl $(FLOW_LEVEL_DIR)/report_band.tcl $(FLOW_LEVEL_DIR)/balance.tcl

export

define stage_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/eco
	@{ sha256sum $(2); echo '$$(foreach v,$(3),$$(v)=$$($$(v)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the patch: cones of the changed registers, copied from the patched synthesis
CONE_LIBS := $(filter %SS_nldm_211120.lib.gz %SS_nldm_220122.lib.gz %SS_nldm_220123.lib,$(LIB_FILES))
CONE_NEAR := 'u_sum6.sum_clipped$$_SDFF_PP0_=u_sum6.smp_valid$$_SDFF_PP0_' \
  'u_reg_bank.error_q[19]$$_SDFF_PP0_=u_reg_bank.error_q[18]$$_SDFF_PP0_'
$(eval $(call stage_stamp,cones,$(BUILD_DIR)/1_synth.v $(START_DIR)/10_final.v $(START_DIR)/10_final.def \
  $(ECO1_SCRIPTS)/cones.py $(PARTITION_LEF),CONE_LIBS CONE_NEAR))
$(BUILD_DIR)/eco/patch.tcl: $(STAMPS)/cones.sha
	python3 $(ECO1_SCRIPTS)/cones.py --old $(START_DIR)/10_final.v --new $(BUILD_DIR)/1_synth.v --lib $(CONE_LIBS) \
	  --block-lef $(PARTITION)=$(PARTITION_LEF) --inserted scan_out --def $(START_DIR)/10_final.def \
	  --near $(CONE_NEAR) --out $(BUILD_DIR)/eco/patch.json --tcl $@ > $(BUILD_DIR)/logs/eco1_0_cones.log 2>&1 || \
	  { cat $(BUILD_DIR)/logs/eco1_0_cones.log; rm -f $@; exit 1; }
	cat $(BUILD_DIR)/logs/eco1_0_cones.log

# the new cells placed and connected, with the changed nets unrouted
$(eval $(call stage_stamp,edit,$(BUILD_DIR)/eco/patch.tcl $(ECO1_START_DB) $(ECO1_START_SPEF) $(ECO1_SCRIPTS)/edit.tcl \
  $(ECO1_SCRIPTS)/checks.tcl \
  flow/common/corners.tcl $(CONFIG) $(SDC_FILE),TOOL_VERSIONS ECO1_TAP_BUFFER))
$(BUILD_DIR)/eco1_1_edit.odb: $(STAMPS)/edit.sha
	$(call layout_run,$(ECO1_SCRIPTS)/edit.tcl,$(BUILD_DIR)/logs/eco1_1_edit.log)

# the touched nets routed in a scratch session and spliced into the edited DEF
$(eval $(call stage_stamp,route,$(BUILD_DIR)/eco1_1_edit.odb $(ECO1_SCRIPTS)/route.tcl $(ECO1_SCRIPTS)/splice.py \
  $(CONFIG),TOOL_VERSIONS))
$(BUILD_DIR)/eco1_2_route.def: $(STAMPS)/route.sha
	$(call layout_run,$(ECO1_SCRIPTS)/route.tcl,$(BUILD_DIR)/logs/eco1_2_route.log)
	python3 $(ECO1_SCRIPTS)/splice.py --edit $(BUILD_DIR)/eco1_1_edit.def --routed $(BUILD_DIR)/eco/route_scratch.def \
	  --nets $(BUILD_DIR)/eco/changed_nets.txt --out $@

# the spliced layout, then the final stage and the GDS as for 1.0
$(eval $(call stage_stamp,load,$(BUILD_DIR)/eco1_2_route.def $(ECO1_SCRIPTS)/load.tcl,TOOL_VERSIONS))
$(BUILD_DIR)/eco1_3_load.odb: $(STAMPS)/load.sha
	$(call pnr_run,$(ECO1_SCRIPTS)/load.tcl,$(BUILD_DIR)/logs/eco1_3_load.log)

# the touched paths repaired; the result takes the place of the routed repair
# stage's database, so that the final stage reports the ECO as it reports 1.0
ECO1_SETUP_MARGIN := 10
ECO1_NEW_REGISTERS := u_sum6.sum_clipped$$_SDFF_PP0_ u_reg_bank.error_q[19]$$_SDFF_PP0_

$(eval $(call stage_stamp,repair,$(BUILD_DIR)/eco1_3_load.odb $(ECO1_SCRIPTS)/repair.tcl $(ROUTED_SCRIPTS),TOOL_VERSIONS \
  ECO1_SETUP_MARGIN ECO1_NEW_REGISTERS))
$(BUILD_DIR)/9_eco.odb: $(STAMPS)/repair.sha
	$(call layout_run,$(ECO1_SCRIPTS)/repair.tcl,$(BUILD_DIR)/logs/eco1_4_repair.log)

$(eval $(call stage_stamp,final,$(BUILD_DIR)/9_eco.odb flow/common/final.tcl flow/common/report_gate.tcl \
  $(LEVEL_REPORTS) $(SCAN_SDC_FILE) $(ROUTED_SCRIPTS),TOOL_VERSIONS))
$(BUILD_DIR)/10_final.odb: $(STAMPS)/final.sha
	$(call layout_run,flow/common/final.tcl,$(BUILD_DIR)/logs/10_final.log)
	scripts/slvt_share $(BUILD_DIR)/10_final.v > $(BUILD_DIR)/reports/10_final_slvt.txt; test $$? -lt 2 && cat $(BUILD_DIR)/reports/10_final_slvt.txt
$(BUILD_DIR)/10_final.def $(BUILD_DIR)/10_final.v $(BUILD_DIR)/10_final.spef: $(BUILD_DIR)/10_final.odb

# GDS: the ECO's final DEF merged as the release's is
GDS_MERGE := flow/common/gds_merge.py
$(eval $(call stage_stamp,gds,$(BUILD_DIR)/10_final.def $(GDS_MERGE) $(KLAYOUT_TECH) $(SC_GDS) $(BLOCK_GDS),TOOL_VERSIONS))
$(BUILD_DIR)/$(DESIGN_TOP).gds: $(STAMPS)/gds.sha
	klayout -zz -rd tech=$(KLAYOUT_TECH) -rd def_file=$(BUILD_DIR)/10_final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(SC_GDS)" -rd blocks="$(BLOCK_GDS)" -rd top=$(DESIGN_TOP) \
	  -rd empty="$(GDS_ALLOW_EMPTY)" -rd out=$@ -r $(GDS_MERGE) > $(BUILD_DIR)/logs/11_gds.log 2>&1 || \
	  { rm -f $@; tail -20 $(BUILD_DIR)/logs/11_gds.log; exit 1; }
	tail -1 $(BUILD_DIR)/logs/11_gds.log

# the ECO's own checks on its final layout: new cells in hub_south, new clocks
# free of clock gates, and every clock net's wiring as at the start but the two
# leaf nets that gained a register
ECO1_GAINED_CLOCKS := clknet_leaf_12_clk_trunk_east2_net clknet_leaf_3_clk_trunk_east2_net
.PHONY: check negative
check: $(BUILD_DIR)/10_final.odb
	ECO1_CHECK_DB=$< $(PNR) $(ECO1_SCRIPTS)/check.tcl > $(BUILD_DIR)/reports/eco1_check.txt 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|clock trace)" $(BUILD_DIR)/reports/eco1_check.txt; \
	  test $$status -eq 0 && grep -q "^pass" $(BUILD_DIR)/reports/eco1_check.txt
	python3 $(ECO1_SCRIPTS)/compare_clock.py --start $(START_DIR)/10_final.def --final $(BUILD_DIR)/10_final.def \
	  --gained $(ECO1_GAINED_CLOCKS)

# each check on a damaged copy must fail
negative: $(BUILD_DIR)/10_final.odb
	@mkdir -p $(BUILD_DIR)/negative
	ECO1_CHECK_DB=$< $(PNR) $(ECO1_SCRIPTS)/negative.tcl > $(BUILD_DIR)/negative/make.log 2>&1 || { tail $(BUILD_DIR)/negative/make.log; exit 1; }
	sed '/^ *- clk_trunk_root_net /,/;$$/ s/+ ROUTED \(M[0-9]\) \(TAPER \)\?( \([0-9]*\) /+ ROUTED \1 \2( 1\3 /' \
	  $(BUILD_DIR)/10_final.def > $(BUILD_DIR)/negative/moved_clock.def
	@status=0; for bad in outside gated; do \
	  if ECO1_CHECK_DB=$(BUILD_DIR)/negative/$$bad.odb $(PNR) $(ECO1_SCRIPTS)/check.tcl > $(BUILD_DIR)/negative/$$bad.txt 2>&1; then \
	    echo "NOT CAUGHT: $$bad"; status=1; else echo "caught $$bad: $$(grep -m1 '^FAIL' $(BUILD_DIR)/negative/$$bad.txt)"; fi; \
	done; \
	if python3 $(ECO1_SCRIPTS)/compare_clock.py --start $(START_DIR)/10_final.def --final $(BUILD_DIR)/negative/moved_clock.def \
	  --gained $(ECO1_GAINED_CLOCKS) > $(BUILD_DIR)/negative/moved_clock.txt 2>&1; then echo "NOT CAUGHT: moved_clock"; status=1; \
	else echo "caught moved_clock: $$(grep -m1 '^FAIL' $(BUILD_DIR)/negative/moved_clock.txt)"; fi; \
	exit $$status

# slack of the touched paths on the release and after the ECO, setup at the slow
# corner and hold at the fast one
TOUCHED_ENDPOINTS := {u_sum6.smp_*/D} {u_sum6.sum_clipped*/D} {u_reg_bank.error_q*/D} {u_reg_bank.rdata*/D}
.PHONY: touched
touched: $(BUILD_DIR)/reports/eco1_touched.txt
$(BUILD_DIR)/reports/eco1_touched.txt: $(BUILD_DIR)/10_final.odb $(START_DIR)/10_final.spef $(ECO1_SCRIPTS)/report_touched.tcl
	for dir in $(START_DIR) $(BUILD_DIR); do \
	  BUILD_DIR=$$dir TOUCHED_REPORT=$(BUILD_DIR)/reports/touched_$$(basename $$dir).txt \
	    sta -no_splash -exit $(ECO1_SCRIPTS)/report_touched.tcl > $(BUILD_DIR)/logs/touched_$$(basename $$dir).log 2>&1 || \
	    { tail $(BUILD_DIR)/logs/touched_$$(basename $$dir).log; exit 1; }; \
	done
	python3 $(ECO1_SCRIPTS)/touched_table.py $(BUILD_DIR)/reports/touched_$(notdir $(START_DIR)).txt \
	  $(BUILD_DIR)/reports/touched_$(notdir $(BUILD_DIR)).txt > $@
	cat $@

.PHONY: cones edit route
cones: $(BUILD_DIR)/eco/patch.tcl
edit: $(BUILD_DIR)/eco1_1_edit.odb
route: $(BUILD_DIR)/eco1_2_route.def
final: $(BUILD_DIR)/10_final.odb
gds: $(BUILD_DIR)/$(DESIGN_TOP).gds

# a script of one's own in the ECO's setting: make -f flow/txdfe/eco1/stages.mk run SCRIPT=x.tcl
.PHONY: run
run:
	$(PNR) $(SCRIPT)

FORCE:

.DELETE_ON_ERROR:
