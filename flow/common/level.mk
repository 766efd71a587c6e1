# stages of one level, each redone when the content of its inputs changes
LEVEL ?= subband

include flow/common/platform.mk
include tools/tools.mk
include flow/$(LEVEL)/config.mk

# the routed repair's setup margin, where a level sets none of its own
ROUTED_SETUP_MARGIN ?= $(SETUP_MARGIN)
GROUTE_REPAIR_EVERY_END ?= 0

DESIGN_JSON ?= designs/$(LEVEL).json
DESIGN_TOP := $(shell jq -r .top $(DESIGN_JSON))
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
BUILD_DIR ?= build/$(LEVEL)
FLOW_LEVEL_DIR := flow/$(LEVEL)
STAMPS := $(BUILD_DIR)/stamps

export

.PHONY: synth floorplan grid scan place FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
grid: $(BUILD_DIR)/3_grid.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb

# $(call stage_stamp,stage,files,variables): a stamp that changes only with the
# content of the files and the values of the variables
define stage_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ sha256sum $(2); echo '$$(foreach v,$(3),$$(v)=$$($$(v)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LOAD := flow/common/load.tcl
CONFIG := flow/common/platform.mk $(FLOW_LEVEL_DIR)/config.mk
LEVEL_SCRIPTS := $(wildcard $(FLOW_LEVEL_DIR)/*.tcl)

$(eval $(call stage_stamp,synth,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(MACRO_LIB_FILES),\
  TOOL_VERSIONS DESIGN_TOP LIB_FILES DONT_USE_CELLS SYNTH_EFFORT SYNTH_BLACKBOXES DONT_TOUCH_INSTANCES))
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call synth_run,$(BUILD_DIR)/logs/1_synth.log)
	scripts/slvt_share $@ > $(BUILD_DIR)/reports/1_synth_slvt.txt; test $$? -lt 2 && cat $(BUILD_DIR)/reports/1_synth_slvt.txt

$(eval $(call stage_stamp,floorplan,$(BUILD_DIR)/1_synth.v $(LOAD) flow/common/floorplan.tcl $(LEVEL_SCRIPTS) \
  $(CONFIG) $(SDC_FILE) $(MACRO_LEFS),TOOL_VERSIONS))
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call pnr_run,flow/common/floorplan.tcl,$(BUILD_DIR)/logs/2_floorplan.log)

$(eval $(call stage_stamp,grid,$(BUILD_DIR)/2_floorplan.odb $(LOAD) flow/common/grid.tcl $(PDN_TCL) \
  $(wildcard $(FLOW_LEVEL_DIR)/bumps.tcl) $(CONFIG),TOOL_VERSIONS))
$(BUILD_DIR)/3_grid.odb: $(STAMPS)/grid.sha
	$(call pnr_run,flow/common/grid.tcl,$(BUILD_DIR)/logs/3_grid.log)

$(eval $(call stage_stamp,scan,$(BUILD_DIR)/3_grid.odb $(LOAD) flow/common/scan_swap.tcl $(CONFIG),TOOL_VERSIONS))
$(BUILD_DIR)/4_scan.odb: $(STAMPS)/scan.sha
	$(call pnr_run,flow/common/scan_swap.tcl,$(BUILD_DIR)/logs/4_scan.log)

SPARE_SCRIPTS := flow/common/spare_cells.tcl flow/common/report_spares.tcl
$(eval $(call stage_stamp,place,$(BUILD_DIR)/4_scan.odb $(LOAD) flow/common/place.tcl flow/common/scan_stitch.tcl \
  flow/common/spares.tcl $(SPARE_SCRIPTS) flow/common/report_timing.tcl flow/common/report_gate.tcl flow/common/report_regions.tcl $(LEVEL_SCRIPTS) \
  $(CONFIG) $(SDC_FILE) $(SCAN_SDC_FILE),TOOL_VERSIONS))
$(BUILD_DIR)/5_place.odb: $(STAMPS)/place.sha
	$(call pnr_run,flow/common/place.tcl,$(BUILD_DIR)/logs/5_place.log)
	scripts/slvt_share $(BUILD_DIR)/5_place.v > $(BUILD_DIR)/reports/5_place_slvt.txt; test $$? -lt 2 && cat $(BUILD_DIR)/reports/5_place_slvt.txt
$(BUILD_DIR)/5_place.def: $(BUILD_DIR)/5_place.odb

# clock tree, global and detailed route, the routed design's own repair and the
# final reports, at the slow and fast corners; each stage saves its database
.PHONY: cts groute route eco final gds picture
cts: $(BUILD_DIR)/6_cts.odb
groute: $(BUILD_DIR)/7_groute.odb
route: $(BUILD_DIR)/8_route.odb
eco: $(BUILD_DIR)/9_eco.odb
final: $(BUILD_DIR)/10_final.odb
gds: $(BUILD_DIR)/$(DESIGN_TOP).gds
picture: $(BUILD_DIR)/$(DESIGN_TOP).png

ROUTED_SCRIPTS := flow/common/corners.tcl flow/common/open_stage.tcl $(LAYOUT_STEPS) flow/common/extract.tcl flow/common/report_timing.tcl \
  flow/common/report_clock.tcl $(SPARE_SCRIPTS) $(CONFIG) $(SDC_FILE)

# a level may build its tree with a script of its own; its tap balance and its
# reports across the levels follow it through the later stages
CTS_SCRIPT ?= flow/common/cts.tcl
LEVEL_REPORTS := $(wildcard $(FLOW_LEVEL_DIR)/report_levels.tcl $(FLOW_LEVEL_DIR)/report_band.tcl \
  $(FLOW_LEVEL_DIR)/balance.tcl)
$(eval $(call stage_stamp,cts,$(BUILD_DIR)/5_place.odb $(CTS_SCRIPT) flow/common/clock_branch.tcl \
  $(wildcard $(FLOW_LEVEL_DIR)/clock_trunk.tcl) $(LEVEL_REPORTS) $(ROUTED_SCRIPTS),TOOL_VERSIONS))
$(BUILD_DIR)/6_cts.odb: $(STAMPS)/cts.sha
	$(call layout_run,$(CTS_SCRIPT),$(BUILD_DIR)/logs/6_cts.log)

$(eval $(call stage_stamp,groute,$(BUILD_DIR)/6_cts.odb flow/common/groute.tcl $(LEVEL_REPORTS) $(ROUTED_SCRIPTS),TOOL_VERSIONS))
$(BUILD_DIR)/7_groute.odb: $(STAMPS)/groute.sha
	$(call layout_run,flow/common/groute.tcl,$(BUILD_DIR)/logs/7_groute.log)

$(eval $(call stage_stamp,route,$(BUILD_DIR)/7_groute.odb flow/common/route.tcl \
  $(wildcard $(FLOW_LEVEL_DIR)/bus_rules.tcl $(FLOW_LEVEL_DIR)/segments.tcl) $(ROUTED_SCRIPTS),TOOL_VERSIONS))
$(BUILD_DIR)/8_route.odb: $(STAMPS)/route.sha
	$(call layout_run,flow/common/route.tcl,$(BUILD_DIR)/logs/8_route.log)

$(eval $(call stage_stamp,eco,$(BUILD_DIR)/8_route.odb flow/common/eco.tcl $(wildcard $(FLOW_LEVEL_DIR)/eco.tcl) \
  $(wildcard $(FLOW_LEVEL_DIR)/eco_signoff.tcl $(FLOW_LEVEL_DIR)/segments.tcl) scripts/coupling_spef $(PARTITION_ESTIMATE_LIB) \
  $(LEVEL_REPORTS) $(ROUTED_SCRIPTS),TOOL_VERSIONS))
$(BUILD_DIR)/9_eco.odb: $(STAMPS)/eco.sha
	$(call layout_run,flow/common/eco.tcl,$(BUILD_DIR)/logs/9_eco.log)

$(eval $(call stage_stamp,final,$(BUILD_DIR)/9_eco.odb flow/common/final.tcl flow/common/report_gate.tcl \
  flow/common/report_gates.tcl flow/common/report_branches.tcl flow/common/clock_branch.tcl $(LEVEL_REPORTS) \
  $(SCAN_SDC_FILE) $(ROUTED_SCRIPTS),TOOL_VERSIONS))
$(BUILD_DIR)/10_final.odb: $(STAMPS)/final.sha
	$(call layout_run,flow/common/final.tcl,$(BUILD_DIR)/logs/10_final.log)
	scripts/slvt_share $(BUILD_DIR)/10_final.v > $(BUILD_DIR)/reports/10_final_slvt.txt; test $$? -lt 2 && cat $(BUILD_DIR)/reports/10_final_slvt.txt
$(BUILD_DIR)/10_final.def $(BUILD_DIR)/10_final.v $(BUILD_DIR)/10_final.spef: $(BUILD_DIR)/10_final.odb

# GDS: the routed DEF merged with the cells' layouts and the hardened blocks' own
# GDS in KLayout, with the platform's layer map; the SRAMs have no layout of
# their own
GDS_MERGE := flow/common/gds_merge.py
$(eval $(call stage_stamp,gds,$(BUILD_DIR)/10_final.def $(GDS_MERGE) $(KLAYOUT_TECH) $(SC_GDS) $(BLOCK_GDS),TOOL_VERSIONS))
$(BUILD_DIR)/$(DESIGN_TOP).gds: $(STAMPS)/gds.sha
	klayout -zz -rd tech=$(KLAYOUT_TECH) -rd def_file=$(BUILD_DIR)/10_final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(SC_GDS)" -rd blocks="$(BLOCK_GDS)" -rd top=$(DESIGN_TOP) \
	  -rd empty="$(GDS_ALLOW_EMPTY)" -rd out=$@ -r $(GDS_MERGE) > $(BUILD_DIR)/logs/11_gds.log 2>&1 || \
	  { rm -f $@; tail -20 $(BUILD_DIR)/logs/11_gds.log; exit 1; }
	tail -1 $(BUILD_DIR)/logs/11_gds.log

# a small picture of the routed layout
$(BUILD_DIR)/$(DESIGN_TOP).png: $(BUILD_DIR)/10_final.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@.full.png PICTURE_LEFS="$(PARTITION_LEF)" PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/picture.tcl > $(BUILD_DIR)/logs/12_picture.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@
	rm -f $@.full.png

# views of the level for the one above, from its last database: the abstract,
# and a timing model for each corner, each written in a session of its own
VIEW_STAGE ?= 5_place
VIEW_CORNERS := slow typical fast
VIEW_EXTRA_CORNERS ?=
VIEWS := $(BUILD_DIR)/$(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS) $(VIEW_EXTRA_CORNERS),$(BUILD_DIR)/$(DESIGN_TOP)_$(corner).lib)
.PHONY: views
views: $(VIEWS)

VIEW_SPEF := $(if $(filter 10_final,$(VIEW_STAGE)),$(BUILD_DIR)/10_final.spef)
$(eval $(call stage_stamp,views,$(BUILD_DIR)/$(VIEW_STAGE).odb $(VIEW_SPEF) \
  flow/common/abstract.tcl flow/common/timing_view.tcl scripts/coupling_spef $(CONFIG) $(SDC_FILE),TOOL_VERSIONS VIEW_STAGE))
$(BUILD_DIR)/$(DESIGN_TOP).lef: $(STAMPS)/views.sha
	$(call pnr_run,flow/common/abstract.tcl,$(BUILD_DIR)/logs/$(VIEW_STAGE)_abstract.log)
$(BUILD_DIR)/$(DESIGN_TOP)_%.lib: $(STAMPS)/views.sha
	VIEW_CORNER=$* $(call pnr_run,flow/common/timing_view.tcl,$(BUILD_DIR)/logs/$(VIEW_STAGE)_view_$*.log)

# flat timing of a level and its partition, from both levels' final netlists and
# SPEF, in sta, one session a mode, and the clock across both levels in
# functional mode against the specification's limits; every report must hold a
# line for each corner, and a line FAIL: fails unless signoff/pending lists
# LEVEL.flat_timing
FLAT_DIR ?= $(BUILD_DIR)/flat
FLAT_MODES := func scan_shift
flat_sdc = $(if $(filter func,$(1)),$(SDC_FILE),$(SCAN_SDC_FILE))
FLAT_INPUTS := $(BUILD_DIR)/10_final.v $(BUILD_DIR)/10_final.spef build/$(PARTITION)/10_final.v \
  build/$(PARTITION)/10_final.spef scripts/flat_timing.tcl $(FLOW_LEVEL_DIR)/report_segments.tcl \
  $(wildcard $(FLOW_LEVEL_DIR)/segments.tcl) $(SDC_FILE) $(SCAN_SDC_FILE)
CLOCK_INSERTION_MAX ?= 650
CLOCK_SKEW_MAX ?= 120

# the routed databases are read as they stand and never built from here, so the
# stamp holds their content but makes no prerequisite of them
$(STAMPS)/flat.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(FLAT_INPUTS); do test -f $$file || { echo "FAIL: flat timing needs $$file"; exit 1; }; done
	@sha256sum $(FLAT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode).timing.txt): $(FLAT_DIR)/%.timing.txt: $(STAMPS)/flat.sha
	@mkdir -p $(@D)
	FLAT_DIR=$(FLAT_DIR) MODE=$* SDC=$(call flat_sdc,$*) TOP_NETLIST=$(BUILD_DIR)/10_final.v \
	  TOP_SPEF=$(BUILD_DIR)/10_final.spef PARTITION_NETLIST=build/$(PARTITION)/10_final.v \
	  PARTITION_SPEF=build/$(PARTITION)/10_final.spef SRAM_LIB_FILES="$(filter-out $(PARTITION_LIB),$(MACRO_LIB_FILES))" \
	  SEGMENTS_SCRIPT=$(FLOW_LEVEL_DIR)/report_segments.tcl \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || \
	  { tail -20 $(FLAT_DIR)/$*.log; rm -f $@; exit 1; }
	@test -f $@ || { echo "FAIL: flat timing of $* wrote no report"; tail -20 $(FLAT_DIR)/$*.log; exit 1; }

.PHONY: flat-timing check-clock
flat-timing: $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode).timing.txt)
	@broken=0; miss=0; for mode in $(FLAT_MODES); do \
	  report=$(FLAT_DIR)/$$mode.timing.txt; cat $$report; \
	  for corner in slow fast; do \
	    grep -Eq "^$$mode $$corner setup wns -?[0-9.]+ ps tns -?[0-9.]+ ps hold wns -?[0-9.]+ ps tns -?[0-9.]+ ps$$" $$report \
	      || { echo "FAIL: no $$corner line in $$report"; broken=1; }; \
	  done; \
	  ! grep -q "^FAIL" $$report || miss=1; \
	done; \
	test -f $(FLAT_DIR)/reports/flat_segments.txt || { echo "FAIL: no segment report"; broken=1; }; \
	if [ $$miss -ne 0 ] && grep -q "^$(LEVEL)\.flat_timing " signoff/pending 2>/dev/null; then \
	  echo "pending: $(LEVEL).flat_timing"; miss=0; fi; \
	test $$broken -eq 0 -a $$miss -eq 0

check-clock: $(FLAT_DIR)/func.timing.txt
	@report=$(FLAT_DIR)/func.clock.txt; cat $$report; status=0; \
	for corner in slow fast; do \
	  line=$$(grep -E "^$$corner insertion [0-9.]+ ps skew [0-9.]+ ps sinks [0-9]+$$" $$report) \
	    || { echo "FAIL: no $$corner line in $$report"; status=1; continue; }; \
	  echo "$$line" | awk -v corner=$$corner '{ \
	    if ($$3 > $(CLOCK_INSERTION_MAX)) { print "FAIL: " corner " insertion " $$3 " ps over $(CLOCK_INSERTION_MAX) ps"; bad = 1 } \
	    if ($$6 > $(CLOCK_SKEW_MAX)) { print "FAIL: " corner " skew " $$6 " ps over $(CLOCK_SKEW_MAX) ps"; bad = 1 } \
	    exit bad }' || status=1; \
	done; \
	! grep -q "^FAIL" $$report || status=1; \
	test $$status -eq 0 && echo "check-clock: insertion within $(CLOCK_INSERTION_MAX) ps, skew within $(CLOCK_SKEW_MAX) ps"; \
	exit $$status

# the level's final netlist timed in sta, one session a mode, for the flow gate
FINAL_TIMING_REPORTS := $(foreach mode,$(FLAT_MODES),$(BUILD_DIR)/reports/10_final.sta_$(mode).txt)
$(FINAL_TIMING_REPORTS): $(BUILD_DIR)/reports/10_final.sta_%.txt: $(BUILD_DIR)/10_final.odb flow/common/level_timing.tcl \
  $(SDC_FILE) $(SCAN_SDC_FILE)
	MODE=$* SDC=$(call flat_sdc,$*) sta -no_splash -exit flow/common/level_timing.tcl > $(BUILD_DIR)/logs/10_final_sta_$*.log 2>&1 || \
	  { tail -20 $(BUILD_DIR)/logs/10_final_sta_$*.log; rm -f $@; exit 1; }
.PHONY: final-timing
final-timing: $(FINAL_TIMING_REPORTS)

# port budgets of the partition, one table a mode: its own timing against its
# constraints, and the same paths in every placement timed flat
PORT_BUDGET_DIR ?= $(BUILD_DIR)/port_budgets
partition_sdc = constraints/$(PARTITION)_$(if $(filter func,$(1)),func,scan).sdc

$(foreach mode,$(FLAT_MODES),$(PORT_BUDGET_DIR)/$(mode).txt): $(PORT_BUDGET_DIR)/%.txt: $(STAMPS)/flat.sha \
  scripts/port_budgets.tcl constraints/$(PARTITION)_func.sdc constraints/$(PARTITION)_scan.sdc
	@mkdir -p $(@D)
	PORT_BUDGETS=$@ MODE=$* SDC=$(call flat_sdc,$*) PARTITION_SDC=$(call partition_sdc,$*) \
	  TOP_NETLIST=$(BUILD_DIR)/10_final.v TOP_SPEF=$(BUILD_DIR)/10_final.spef PARTITION_NETLIST=build/$(PARTITION)/10_final.v \
	  PARTITION_SPEF=build/$(PARTITION)/10_final.spef SRAM_LIB_FILES="$(filter-out $(PARTITION_LIB),$(MACRO_LIB_FILES))" \
	  sta -no_splash -exit scripts/port_budgets.tcl > $(PORT_BUDGET_DIR)/$*.log 2>&1 || \
	  { tail -20 $(PORT_BUDGET_DIR)/$*.log; rm -f $@; exit 1; }

.PHONY: port-budgets
port-budgets: $(foreach mode,$(FLAT_MODES),$(PORT_BUDGET_DIR)/$(mode).txt)
	@cat $^

include flow/common/coupling.mk

# floorplan and scan targets on the placed design
OPENROAD ?= openroad -no_splash -exit
CHECK_DEF ?= $(BUILD_DIR)/5_place.def
.PHONY: check-floorplan
check-floorplan: $(CHECK_DEF)
	DEF_FILE=$< $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/reports/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E "^(pass|pending|FAIL|check_floorplan)" $(BUILD_DIR)/reports/check_floorplan.txt; exit $$status

# the floorplan check on the checked DEF as it stands, then on damaged copies,
# each of which must fail for its own reason: a spare's output on its group's
# tie net, a spare register's clock pin on the clock net, where the level has
# revision tie pairs, two bits' tie-low cells swapped and, where it has bus
# repeaters' groups, their spare buffers moved to the die's corner. The spare
# register on the clock net passes where an ECO's list of used spares names it,
# and fails where the list names another
FLOORPLAN_NEGATIVE_DIR := $(BUILD_DIR)/checks/floorplan_negative
.PHONY: check-floorplan-negative
check-floorplan-negative: $(CHECK_DEF)
	@mkdir -p $(FLOORPLAN_NEGATIVE_DIR)
	@sed 's/^    - spare_g0_high /&( spare_g0_inv_0 Y ) /' $< > $(FLOORPLAN_NEGATIVE_DIR)/spare_output.def
	@sed -e 's/ ( spare_g0_sdfh CLK )//' -e 's/^    - clk ( PIN clk )/& ( spare_g0_sdfh CLK )/' $< \
	  > $(FLOORPLAN_NEGATIVE_DIR)/spare_clock.def
	$(if $(REVISION_BITS),@sed -e 's/g_bit\\\[0\\\]\.u_low/SWAPPED/g' -e 's/g_bit\\\[1\\\]\.u_low/g_bit\\[0\\].u_low/g' \
	  -e 's/SWAPPED/g_bit\\[1\\].u_low/g' $< > $(FLOORPLAN_NEGATIVE_DIR)/revision_apart.def)
	$(if $(SPARE_BUS_GROUP),@sed 's/^\(    - $(SPARE_PREFIX)g[0-9]*_[a-z]*_[0-9]* $(SPARE_BUS_BUFFER) .*\)PLACED . [0-9]* [0-9]* ./\1PLACED ( 0 0 )/' \
	  $< > $(FLOORPLAN_NEGATIVE_DIR)/bus_spares_away.def)
	@echo "SDFHx1_ASAP7_75t_R spare_g0_sdfh" > $(FLOORPLAN_NEGATIVE_DIR)/used.txt
	@echo "SDFHx1_ASAP7_75t_R spare_g1_sdfh" > $(FLOORPLAN_NEGATIVE_DIR)/used_other.txt
	@status=0; \
	expect() { \
	  if [ $$1 != $< ] && cmp -s $$1 $<; then echo "FAIL: $$1 is not damaged"; status=1; return; fi; \
	  SPARES_USED=$$5 DEF_FILE=$$1 $(OPENROAD) scripts/check_floorplan.tcl > $$1.log 2>&1; result=$$?; \
	  if [ $$result -eq $$2 ] && grep -q "$$3" $$1.log; then echo "$$4 as it must: $$(basename $$1): $$(grep -m1 "$$3" $$1.log)"; \
	  else echo "FAIL: $$1 gave exit $$result without /$$3/"; status=1; fi; \
	}; \
	expect $< 0 "^check_floorplan: all passed" passed; \
	expect $(FLOORPLAN_NEGATIVE_DIR)/spare_output.def 1 "FAIL: spare spare_g0_inv_0/Y drives" failed; \
	expect $(FLOORPLAN_NEGATIVE_DIR)/spare_clock.def 0 "1 used by an ECO" passed $(FLOORPLAN_NEGATIVE_DIR)/used.txt; \
	expect $(FLOORPLAN_NEGATIVE_DIR)/spare_clock.def 1 "FAIL: spare spare_g0_sdfh/CLK is on net clk" failed \
	  $(FLOORPLAN_NEGATIVE_DIR)/used_other.txt; \
	expect $(FLOORPLAN_NEGATIVE_DIR)/spare_clock.def 1 "FAIL: spare spare_g0_sdfh/CLK is on net clk" failed; \
	$(if $(REVISION_BITS),expect $(FLOORPLAN_NEGATIVE_DIR)/revision_apart.def 1 "FAIL: revision bit 0: .* do not abut" failed;) \
	$(if $(SPARE_BUS_GROUP),expect $(FLOORPLAN_NEGATIVE_DIR)/bus_spares_away.def 1 \
	  "FAIL: bus .* um from a spare $(SPARE_BUS_BUFFER)" failed;) \
	exit $$status

# share of SLVT cells in the placed netlist, or in another stage's
SLVT_STAGE ?= 5_place
.PHONY: check-slvt
check-slvt: $(BUILD_DIR)/$(SLVT_STAGE).odb
	scripts/slvt_share $(BUILD_DIR)/$(SLVT_STAGE).v

# constraints and taps of the placed design, by the sign-off command
.PHONY: early
early: $(BUILD_DIR)/5_place.def
	signoff run signoff/$(LEVEL).toml --early $< -j $(THREADS)

# a script of one's own in a stage's setting: make -f flow/common/level.mk run SCRIPT=x.tcl
.PHONY: run
run:
	$(PNR) $(SCRIPT)

FORCE:

.DELETE_ON_ERROR:
