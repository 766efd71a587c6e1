# release 2.2 on release 2.1's routed top; every stage saves its database under
# build/txdfe_eco2 and is redone when the content of its inputs changes
LEVEL := txdfe
include flow/common/platform.mk
include tools/tools.mk
include flow/txdfe/config.mk

ECO2_JSON ?= designs/txdfe_eco2.json
DESIGN_TOP := txdfe
RTL_FILES := $(shell jq -r '.files[]' $(ECO2_JSON))
BUILD_DIR ?= build/txdfe_eco2
START_DIR ?= build/txdfe
STAMPS := $(BUILD_DIR)/stamps_eco2
FLOW_LEVEL_DIR := flow/txdfe
ECO2_SCRIPTS := flow/txdfe/eco2
OPENROAD ?= openroad -no_splash -exit
CONFIG := flow/common/platform.mk flow/txdfe/config.mk

# the spares that the ECO used, which the flow's spare reports and the
# project's checks then accept as used
ECO2_SPARES_USED := $(BUILD_DIR)/eco/spares_used.txt
SPARES_USED := $(ECO2_SPARES_USED)

export

define stage_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/eco
	@{ sha256sum $(2); echo '$$(foreach v,$(3),$$(v)=$$($$(v)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis of the patched RTL onto the spare kinds, the kinds of the registers,
# which are paired and never mapped onto spares, and the macros
SPARE_MASTERS := $(foreach entry,$(SPARE_GROUP),$(firstword $(subst :, ,$(entry))))
ECO2_REGISTER_CELLS := DFFHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
SYNTH_CELLS := $(SPARE_MASTERS) $(ECO2_REGISTER_CELLS) $(MACROS) $(PARTITION)
$(eval $(call stage_stamp,synth,$(ECO2_JSON) $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(MACRO_LIB_FILES),\
  TOOL_VERSIONS DESIGN_TOP LIB_FILES DONT_USE_CELLS SYNTH_EFFORT SYNTH_BLACKBOXES DONT_TOUCH_INSTANCES SYNTH_CELLS))
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call synth_run,$(BUILD_DIR)/logs/1_synth.log)
	grep -o '^ *[A-Za-z0-9_]*_ASAP7_75t_[RLS]* ' $@ | sort | uniq -c | sort -rn > $(BUILD_DIR)/reports/1_synth_kinds.txt
	cat $(BUILD_DIR)/reports/1_synth_kinds.txt

# the patch: registers paired by RTL name, the revision bits, and the changed
# registers' new data, written as spare cells over the release's nets
ECO2_START_DB := $(START_DIR)/10_final.odb
ECO2_START_DEF := $(START_DIR)/10_final.def
ECO2_CHANGED := u_reg_bank.sum_shift[1]
# nets wired on the layers above the ECO's own are reused only where nothing
# else serves, so that those layers stay as they are
ECO2_KEPT_LAYERS := M5 M6 M7
CONE_LIBS := $(filter %SS_nldm_211120.lib.gz %SS_nldm_220122.lib.gz %SS_nldm_220123.lib,$(LIB_FILES))
$(eval $(call stage_stamp,cones,$(BUILD_DIR)/1_synth.v $(START_DIR)/10_final.v $(ECO2_START_DEF) \
  $(ECO2_SCRIPTS)/cones.py $(PARTITION_LEF),CONE_LIBS ECO2_CHANGED SPARE_PREFIX ECO2_KEPT_LAYERS))
CONES := python3 $(ECO2_SCRIPTS)/cones.py --old $(START_DIR)/10_final.v --lib $(CONE_LIBS) \
  --block-lef $(PARTITION)=$(PARTITION_LEF) --inserted scan_out --def $(ECO2_START_DEF) --spare-prefix $(SPARE_PREFIX) \
  --upper-layers $(ECO2_KEPT_LAYERS)
$(BUILD_DIR)/eco/patch.tcl: $(STAMPS)/cones.sha
	$(CONES) --new $(BUILD_DIR)/1_synth.v --expect '$(ECO2_CHANGED)' --out $(BUILD_DIR)/eco/patch.json --tcl $@ \
	  > $(BUILD_DIR)/logs/eco2_0_cones.log 2>&1 || { cat $(BUILD_DIR)/logs/eco2_0_cones.log; rm -f $@; exit 1; }
	cat $(BUILD_DIR)/logs/eco2_0_cones.log

# the patch mapped onto the nearest free spares, the replaced logic opened and
# tied, and the changed nets left without wires; a patch of up to
# ECO2_SPARE_SEARCH cells tries the ECO2_SPARE_CHOICES nearest spares of each
# kind for the least wire
ECO2_SPARE_SEARCH := 4
ECO2_SPARE_CHOICES := 5
$(eval $(call stage_stamp,edit,$(BUILD_DIR)/eco/patch.tcl $(ECO2_START_DB) $(ECO2_SCRIPTS)/edit.tcl $(CONFIG),\
  TOOL_VERSIONS ECO2_SPARE_SEARCH ECO2_SPARE_CHOICES))
$(BUILD_DIR)/eco2_1_edit.odb: $(STAMPS)/edit.sha
	$(call layout_run,$(ECO2_SCRIPTS)/edit.tcl,$(BUILD_DIR)/logs/eco2_1_edit.log)
	cat $(BUILD_DIR)/reports/eco2_edit.txt

# the changed nets routed in a scratch session on the ECO's layers and spliced
# into the edited DEF
ECO2_MIN_LAYER := M2
ECO2_MAX_LAYER := M4
$(eval $(call stage_stamp,route,$(BUILD_DIR)/eco2_1_edit.odb $(ECO2_SCRIPTS)/route.tcl $(ECO2_SCRIPTS)/splice.py \
  $(ECO2_SCRIPTS)/net_layers.py $(CONFIG),TOOL_VERSIONS ECO2_MIN_LAYER ECO2_MAX_LAYER))
$(BUILD_DIR)/eco2_2_route.def: $(STAMPS)/route.sha
	$(call layout_run,$(ECO2_SCRIPTS)/route.tcl,$(BUILD_DIR)/logs/eco2_2_route.log)
	python3 $(ECO2_SCRIPTS)/splice.py --edit $(BUILD_DIR)/eco2_1_edit.def --routed $(BUILD_DIR)/eco/route_scratch.def \
	  --nets $(BUILD_DIR)/eco/changed_nets.txt --out $@
	python3 $(ECO2_SCRIPTS)/net_layers.py --start $(ECO2_START_DEF) --final $@ --nets $(BUILD_DIR)/eco/changed_nets.txt \
	  > $(BUILD_DIR)/reports/eco2_route_layers.txt
	tail -1 $(BUILD_DIR)/reports/eco2_route_layers.txt

# the spliced layout takes the place of the routed repair stage's database, so
# that the final stage reports the ECO as it reports the release
$(eval $(call stage_stamp,load,$(BUILD_DIR)/eco2_2_route.def $(ECO2_SCRIPTS)/load.tcl,TOOL_VERSIONS))
$(BUILD_DIR)/9_eco.odb: $(STAMPS)/load.sha
	$(call pnr_run,$(ECO2_SCRIPTS)/load.tcl,$(BUILD_DIR)/logs/eco2_3_load.log)

ROUTED_SCRIPTS := flow/common/corners.tcl flow/common/open_stage.tcl flow/common/extract.tcl flow/common/report_timing.tcl \
  flow/common/report_clock.tcl $(CONFIG) $(SDC_FILE)
LEVEL_REPORTS := $(wildcard $(FLOW_LEVEL_DIR)/report_levels.tcl $(FLOW_LEVEL_DIR)/report_band.tcl \
  $(FLOW_LEVEL_DIR)/balance.tcl)
START_SPARES := $(wildcard $(START_DIR)/reports/5_place.spares.txt)
$(eval $(call stage_stamp,final,$(BUILD_DIR)/9_eco.odb flow/common/final.tcl flow/common/report_gate.tcl \
  $(wildcard flow/common/report_spares.tcl flow/common/spare_cells.tcl) $(START_SPARES) $(LEVEL_REPORTS) \
  $(SCAN_SDC_FILE) $(ROUTED_SCRIPTS),TOOL_VERSIONS))
$(BUILD_DIR)/10_final.odb: $(STAMPS)/final.sha
	$(if $(START_SPARES),cp $(START_SPARES) $(BUILD_DIR)/reports/)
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

# slack of the touched paths on the release and after the ECO, setup at the slow
# corner and hold at the fast one
TOUCHED_ENDPOINTS := {u_reg_bank.sum_shift*/D} {u_reg_bank.rdata*/D}
.PHONY: touched
touched: $(BUILD_DIR)/reports/eco2_touched.txt
$(BUILD_DIR)/reports/eco2_touched.txt: $(BUILD_DIR)/10_final.odb $(START_DIR)/10_final.spef $(BUILD_DIR)/eco/changed_nets.txt \
  $(ECO2_SCRIPTS)/report_touched.tcl \
  $(ECO2_SCRIPTS)/touched_table.py
	for dir in $(START_DIR) $(BUILD_DIR); do \
	  BUILD_DIR=$$dir TOUCHED_NETS=$(BUILD_DIR)/eco/changed_nets.txt TOUCHED_REPORT=$(BUILD_DIR)/reports/touched_$$(basename $$dir).txt \
	    sta -no_splash -exit $(ECO2_SCRIPTS)/report_touched.tcl > $(BUILD_DIR)/logs/touched_$$(basename $$dir).log 2>&1 || \
	    { tail $(BUILD_DIR)/logs/touched_$$(basename $$dir).log; exit 1; }; \
	done
	python3 $(ECO2_SCRIPTS)/touched_table.py $(BUILD_DIR)/reports/touched_$(notdir $(START_DIR)).txt \
	  $(BUILD_DIR)/reports/touched_$(notdir $(BUILD_DIR)).txt > $@
	cat $@

# the ECO's own checks on its final layout: the spares that it used and the
# revision's tie pairs, then every cell and clock net against the release's DEF
ECO2_REVISION := 0x02
.PHONY: check negative
check: $(BUILD_DIR)/10_final.odb
	ECO2_CHECK_DB=$< $(PNR) $(ECO2_SCRIPTS)/check.tcl > $(BUILD_DIR)/reports/eco2_check.txt 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL)" $(BUILD_DIR)/reports/eco2_check.txt; \
	  test $$status -eq 0 && grep -q "^pass" $(BUILD_DIR)/reports/eco2_check.txt
	python3 $(ECO2_SCRIPTS)/compare_def.py --start $(ECO2_START_DEF) --final $(BUILD_DIR)/10_final.def

# each check on a damaged copy, which it must fail: the cones stage on a
# register renamed in the patched netlist and on a changed register that the
# change does not name; then a used spare renamed, one of another kind, an
# unused spare driving a net, a revision tie a site away from its pair, a bit's
# loads on the wrong tie, a cell moved, a cell of another size and a moved
# clock wire
ECO2_NEGATIVE_DIR := $(BUILD_DIR)/negative
negative: $(BUILD_DIR)/10_final.odb
	@mkdir -p $(ECO2_NEGATIVE_DIR)
	sed 's/\\u_reg_bank\.run\$$_/\\u_reg_bank.run_again$$_/' $(BUILD_DIR)/1_synth.v > $(ECO2_NEGATIVE_DIR)/register.v
	@status=0; \
	if cmp -s $(ECO2_NEGATIVE_DIR)/register.v $(BUILD_DIR)/1_synth.v; then echo "NOT DAMAGED: register"; status=1; \
	elif $(CONES) --new $(ECO2_NEGATIVE_DIR)/register.v --out $(ECO2_NEGATIVE_DIR)/register.json \
	  > $(ECO2_NEGATIVE_DIR)/register.txt 2>&1; then echo "NOT CAUGHT: register"; status=1; \
	else echo "caught register: $$(grep -m1 '^FAIL' $(ECO2_NEGATIVE_DIR)/register.txt)"; fi; \
	if $(CONES) --new $(BUILD_DIR)/1_synth.v --expect 'u_reg_bank.sum_shift[0]' --out $(ECO2_NEGATIVE_DIR)/expect.json \
	  > $(ECO2_NEGATIVE_DIR)/expect.txt 2>&1; then echo "NOT CAUGHT: expect"; status=1; \
	else echo "caught expect: $$(grep -m1 '^FAIL' $(ECO2_NEGATIVE_DIR)/expect.txt)"; fi; \
	exit $$status
	ECO2_CHECK_DB=$< $(PNR) $(ECO2_SCRIPTS)/negative.tcl > $(ECO2_NEGATIVE_DIR)/make.log 2>&1 || \
	  { tail $(ECO2_NEGATIVE_DIR)/make.log; exit 1; }
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && /\+ PLACED \( [0-9]+ / { sub(/\+ PLACED \( [0-9]+/, "& 1"); done = 1 } 1' \
	  $(BUILD_DIR)/10_final.def > $(ECO2_NEGATIVE_DIR)/moved.def
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && / DECAPx10_ASAP7_75t_R / { sub(/DECAPx10_/, "DECAPx6_"); done = 1 } 1' \
	  $(BUILD_DIR)/10_final.def > $(ECO2_NEGATIVE_DIR)/resized.def
	sed '/^ *- clk_trunk_root_net /,/;$$/ s/+ ROUTED \(M[0-9]\) \(TAPER \)\?( \([0-9]*\) /+ ROUTED \1 \2( 1\3 /' \
	  $(BUILD_DIR)/10_final.def > $(ECO2_NEGATIVE_DIR)/clock.def
	@status=0; for bad in renamed kind live apart bit; do \
	  if ECO2_CHECK_DB=$(ECO2_NEGATIVE_DIR)/$$bad.odb $(PNR) $(ECO2_SCRIPTS)/check.tcl > $(ECO2_NEGATIVE_DIR)/$$bad.txt 2>&1; then \
	    echo "NOT CAUGHT: $$bad"; status=1; else echo "caught $$bad: $$(grep -m1 '^FAIL' $(ECO2_NEGATIVE_DIR)/$$bad.txt)"; fi; \
	done; \
	for bad in moved resized clock; do \
	  if cmp -s $(ECO2_NEGATIVE_DIR)/$$bad.def $(BUILD_DIR)/10_final.def; then echo "NOT DAMAGED: $$bad"; status=1; \
	  elif python3 $(ECO2_SCRIPTS)/compare_def.py --start $(ECO2_START_DEF) --final $(ECO2_NEGATIVE_DIR)/$$bad.def \
	    > $(ECO2_NEGATIVE_DIR)/$$bad.txt 2>&1; then echo "NOT CAUGHT: $$bad"; status=1; \
	  else echo "caught $$bad: $$(grep -m1 '^FAIL' $(ECO2_NEGATIVE_DIR)/$$bad.txt)"; fi; \
	done; \
	exit $$status

# the ECO's area of the top, with its spares and routed nets highlighted
.PHONY: picture
picture: $(BUILD_DIR)/eco2.png
$(BUILD_DIR)/eco2.png: $(BUILD_DIR)/10_final.def $(ECO2_SCRIPTS)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@.full.png PICTURE_LEFS="$(PARTITION_LEF)" PICTURE_SPARES=$(ECO2_SPARES_USED) \
	  PICTURE_NETS=$(BUILD_DIR)/eco/changed_nets.txt PICTURE_MARGIN=5 PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui $(ECO2_SCRIPTS)/picture.tcl > $(BUILD_DIR)/logs/12_picture.log 2>&1 || \
	  { tail $(BUILD_DIR)/logs/12_picture.log; exit 1; }
	convert $@.full.png -colors 64 PNG8:$@
	rm -f $@.full.png

.PHONY: synth cones edit route final gds
synth: $(BUILD_DIR)/1_synth.v
cones: $(BUILD_DIR)/eco/patch.tcl
edit: $(BUILD_DIR)/eco2_1_edit.odb
route: $(BUILD_DIR)/eco2_2_route.def
final: $(BUILD_DIR)/10_final.odb
gds: $(BUILD_DIR)/$(DESIGN_TOP).gds

# a script of one's own in the ECO's setting: make -f flow/txdfe/eco2/stages.mk run SCRIPT=x.tcl
.PHONY: run
run:
	$(PNR_LAYOUT) $(SCRIPT)

FORCE:

.DELETE_ON_ERROR:
