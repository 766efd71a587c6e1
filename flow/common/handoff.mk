HANDOFF_SOURCE ?= build
HANDOFF_ROOT ?= build/handoff
PYTHON_EXE ?= python3

ifeq ($(filter flow/common/level.mk,$(MAKEFILE_LIST)),)

# project makefile: the views of each level for chip integration, the partition
# first, since the top's timing models hold the partition's
HANDOFF_LEVELS := subband txdfe
HANDOFF_TARGETS := $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
HANDOFF_NEGATIVE_TARGETS := $(foreach level,$(HANDOFF_LEVELS),check-handoff-negative-$(level))

.PHONY: handoff check-handoff-negative $(HANDOFF_TARGETS) $(HANDOFF_NEGATIVE_TARGETS)
handoff: $(HANDOFF_TARGETS)
check-handoff-negative: $(HANDOFF_NEGATIVE_TARGETS)

handoff-txdfe: handoff-subband

# from the flow's own build, each level's layout is brought up to date first;
# with HANDOFF_SOURCE elsewhere, the final databases there are read as they stand
ifeq ($(HANDOFF_SOURCE),build)
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-$(level): gds-$(level)))
endif

$(HANDOFF_TARGETS): handoff-%:
	+$(MAKE) --no-print-directory -f flow/common/level.mk -f flow/common/handoff.mk LEVEL=$* handoff

# each check once on a damaged copy of its view, which it must fail
$(HANDOFF_NEGATIVE_TARGETS): check-handoff-negative-%: handoff-%
	+$(MAKE) --no-print-directory -f flow/common/level.mk -f flow/common/handoff.mk LEVEL=$* check-handoff-negative

else

# level makefile: the level's views in HANDOFF_DIR, from its final databases in
# FINAL_DIR, with the flow's view scripts pointed at a copy of the database
FINAL_DIR := $(HANDOFF_SOURCE)/$(LEVEL)
HANDOFF_DIR := $(HANDOFF_ROOT)/$(LEVEL)
HANDOFF_NAME := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_MODES := func scan_shift
HANDOFF_VIEWS := $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_NAME)_$(corner).lib) \
  $(HANDOFF_NAME).v $(HANDOFF_NAME).spef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc)
HANDOFF_ENV = BUILD_DIR=$(HANDOFF_DIR) VIEW_STAGE=10_final VIEW_SPEF=$(HANDOFF_NAME).spef

# the top's models take the partition's hand-off view of the same corner
handoff_partition_lib = $(if $(PARTITION),$(HANDOFF_ROOT)/$(PARTITION)/$(PARTITION)_$(1).lib)
handoff_macro_libs = $(filter-out $(PARTITION_LIB),$(MACRO_LIB_FILES)) $(call handoff_partition_lib,$(1))

# the top's worst slack, timed from its views alone, against its sign-off run;
# the views have stayed within 1.8 ps of the sign-off in every release since the
# final stage took the sign-off's extraction, and at 25 ps a SPEF with every
# capacitance a thousand times too small passed on release 2.1's top (22.7 ps)
HANDOFF_SIGNOFF_REPORT := build/signoff/$(DESIGN_TOP)/report.json
HANDOFF_SLACK_MARGIN := 10
HANDOFF_CHECK = SRAM_LIB_FILES="$(filter-out $(PARTITION_LIB),$(MACRO_LIB_FILES))" $(PYTHON_EXE) scripts/check_handoff \
  $(HANDOFF_DIR) $(DESIGN_TOP) $(if $(PARTITION),--partition $(HANDOFF_ROOT)/$(PARTITION) \
  --signoff $(HANDOFF_SIGNOFF_REPORT) --margin $(HANDOFF_SLACK_MARGIN))

.PHONY: handoff check-handoff-negative
handoff: $(HANDOFF_VIEWS)
	@$(HANDOFF_CHECK) > $(HANDOFF_DIR)/check.txt; status=$$?; cat $(HANDOFF_DIR)/check.txt; exit $$status

check-handoff-negative:
	@$(HANDOFF_CHECK) --negative > $(HANDOFF_DIR)/check_negative.txt; status=$$?; \
	  cat $(HANDOFF_DIR)/check_negative.txt; exit $$status

# the routed database, its layout and parasitics as the flow left them
$(HANDOFF_DIR)/10_final.odb: $(FINAL_DIR)/10_final.odb
	@mkdir -p $(@D)/logs
	cp $< $@
$(HANDOFF_NAME).spef: $(FINAL_DIR)/10_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_NAME).gds: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# abstract, and a timing model for each corner in a session of its own
$(HANDOFF_NAME).lef: $(HANDOFF_DIR)/10_final.odb flow/common/abstract.tcl $(CONFIG)
	$(HANDOFF_ENV) $(call pnr_run,flow/common/abstract.tcl,$(HANDOFF_DIR)/logs/abstract.log)
$(HANDOFF_NAME)_%.lib: $(HANDOFF_DIR)/10_final.odb $(HANDOFF_NAME).spef flow/common/timing_view.tcl $(SDC_FILE) \
  $(call handoff_partition_lib,%)
	$(HANDOFF_ENV) VIEW_CORNER=$* MACRO_LIB_FILES="$(call handoff_macro_libs,$*)" \
	  $(call pnr_run,flow/common/timing_view.tcl,$(HANDOFF_DIR)/logs/view_$*.log)
	rm -f $(HANDOFF_NAME)_$*_view.sdc

# every port kept, and the cells without function left out
$(HANDOFF_NAME).v: $(HANDOFF_DIR)/10_final.odb flow/common/write_netlist.tcl
	BUILD_DIR=$(HANDOFF_DIR) NETLIST_STAGE=10_final NETLIST_DROP_PORTS= NETLIST_FILE=$@ \
	  $(call pnr_run,flow/common/write_netlist.tcl,$(HANDOFF_DIR)/logs/netlist.log)

# each mode's constraints, resolved on the routed tree
handoff_sdc = $(if $(filter func,$(1)),$(SDC_FILE),$(SCAN_SDC_FILE))
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc): $(HANDOFF_NAME)_%.sdc: $(HANDOFF_DIR)/10_final.odb \
  $(HANDOFF_NAME).spef flow/common/sdc_view.tcl $(SDC_FILE) $(SCAN_SDC_FILE) $(call handoff_partition_lib,slow) \
  $(call handoff_partition_lib,fast)
	$(HANDOFF_ENV) VIEW_SDC=$(call handoff_sdc,$*) VIEW_SDC_FILE=$@ \
	  MACRO_LIB_FILES="$(call handoff_macro_libs,slow)" $(if $(PARTITION),PARTITION_LIB=$(call handoff_partition_lib,slow) \
	  PARTITION_FAST_LIB=$(call handoff_partition_lib,fast)) \
	  $(call pnr_run,flow/common/sdc_view.tcl,$(HANDOFF_DIR)/logs/sdc_$*.log)

endif
