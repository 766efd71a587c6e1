# txdfe build: synthesis and layout of each level under build/<level>/
LEVELS := subband txdfe
STAGES := synth floorplan grid scan place
CHECKS := check-floorplan check-slvt early

.PHONY: all help
all: place-subband

help:
	@echo "targets: <stage>-<level> for stage in $(STAGES) and level in $(LEVELS)"
	@echo "         check-floorplan-<level>, check-slvt-<level>, early-<level>"

# one sub-make per level, so that each reads its own settings
define level_stage
.PHONY: $(1)-$(2)
$(1)-$(2):
	+$$(MAKE) --no-print-directory -f flow/common/level.mk LEVEL=$(2) $(1)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES) $(CHECKS),$(eval $(call level_stage,$(stage),$(level)))))
