ifeq ($(filter flow/common/level.mk,$(MAKEFILE_LIST)),)

# project makefile: one proof per level, on its routed netlist
EQUIV_TARGETS := $(foreach level,$(LEVELS),equiv-$(level))
.PHONY: $(EQUIV_TARGETS)
$(EQUIV_TARGETS): equiv-%: final-%
	+$(MAKE) --no-print-directory -f flow/common/level.mk -f tools/equiv.mk LEVEL=$* EQUIV_STAGE=10_final equiv

else

# level makefile: the last netlist of the layout flow against the RTL
EQUIV := eqcheck
EQUIV_STAGE ?= 5_place
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_WALL := 600
EQUIV_MEMORY := 4
SCAN_OUTPUTS := scan_out

# netlist of the last stage, without the scan outputs that the RTL ties low
NETLIST_STAGE := $(EQUIV_STAGE)
NETLIST_FILE := $(EQUIV_DIR)/netlist.v
NETLIST_DROP_PORTS := $(SCAN_OUTPUTS)*
$(eval $(call stage_stamp,equiv_netlist,$(BUILD_DIR)/$(EQUIV_STAGE).odb flow/common/write_netlist.tcl,\
  TOOL_VERSIONS NETLIST_STAGE NETLIST_DROP_PORTS))
$(NETLIST_FILE): $(STAMPS)/equiv_netlist.sha
	@mkdir -p $(@D)
	$(call pnr_run,flow/common/write_netlist.tcl,$(BUILD_DIR)/logs/equiv_netlist.log)

# reference: the RTL in word-level cells, with the partition as a black box
# in the top, so that the top is compared at the partition's pins; SRAMs and
# clock gates stay library cells
EQUIV_LIB_FILES := $(LIB_FILES) $(filter-out $(PARTITION_LIB),$(MACRO_LIB_FILES))
$(eval $(call stage_stamp,equiv_ref,$(DESIGN_JSON) $(RTL_FILES) $(EQUIV_LIB_FILES),\
  TOOL_VERSIONS DESIGN_TOP SYNTH_BLACKBOXES SCAN_OUTPUTS))
$(EQUIV_DIR)/ref.v: $(STAMPS)/equiv_ref.sha
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIB_FILES)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) \
	  --remove-port $(SCAN_OUTPUTS) --threads $(THREADS) --findings $(EQUIV_DIR)/ref_findings.txt -o $@ $(RTL_FILES) \
	  > $(BUILD_DIR)/logs/equiv_ref.log 2>&1 || { tail -40 $(BUILD_DIR)/logs/equiv_ref.log; exit 1; }

# job: every clock and reset of the level; the reset is held for the shortest
# main reset that the specification allows
EQUIV_CLOCKS := $(shell jq -r '.clocks[].port' $(DESIGN_JSON))
EQUIV_RESETS := $(shell jq -r '[.reset] + (.more_resets // []) \
  | map("\(.port): \(if .active == "low" then 0 else 1 end)") | join(", ")' $(DESIGN_JSON))
EQUIV_RESET_CYCLES := 16
comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

# with several clocks the pulse rule must be off, which leaves glitches and
# crossings to the crossing check
EQUIV_JOB_LINES := $(if $(word 2,$(EQUIV_CLOCKS)),control_rule: off)

$(eval $(call stage_stamp,equiv_job,tools/equiv.yaml $(EQUIV_LIB_FILES),\
  DESIGN_TOP EQUIV_CLOCKS EQUIV_RESETS EQUIV_RESET_CYCLES EQUIV_JOB_LINES EQUIV_WALL EQUIV_MEMORY THREADS))
$(EQUIV_DIR)/job.yaml: $(STAMPS)/equiv_job.sha
	@mkdir -p $(@D)
	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBS@|$(call quoted_list,$(EQUIV_LIB_FILES))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" -e "s|@RESETS@|$(EQUIV_RESETS)|" \
	  -e "s|@RESET_CYCLES@|$(EQUIV_RESET_CYCLES)|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@MEMORY@|$(EQUIV_MEMORY)|" tools/equiv.yaml > $@
	$(if $(EQUIV_JOB_LINES),echo '$(EQUIV_JOB_LINES)' >> $@)

# proof: the checker takes no path through a link and no input in its working
# folder, so it runs in the real build folder with every input one folder
# below, the synthesis stages included; only exit 0 is a proof, since a real
# difference can also end without an answer (exit 2)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1 | head -1)
$(eval $(call stage_stamp,equiv,$(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/ref.v $(NETLIST_FILE) $(BUILD_DIR)/1_synth.v,\
  EQUIV_VERSION))
$(EQUIV_DIR)/proved: $(STAMPS)/equiv.sha
	rm -f $@
	cd "$$(realpath $(BUILD_DIR))" && $(EQUIV) --config equiv/job.yaml > equiv/eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" equiv/eqcheck.out; \
	  test $$status -eq 0 || { grep -h "diagnosis" equiv/eqcheck.out | head -20; exit 1; }
	grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out > $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/proved

endif
