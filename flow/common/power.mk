# power at TT over each case's checked output samples: six partition runs, one
# for each instance, and one of the top for its own cells, summed by
# scripts/power_sum; POWER_BUILD and POWER_SOURCE name the layouts and sources
# measured, so that an earlier release's databases can be read as well
POWER_RELEASE ?= 3.0
POWER_BUILD ?= build
POWER_SOURCE ?= .
POWER_JOBS ?= 2
POWER_ROOT := build/power/$(POWER_RELEASE)

POWER_CASES := workload partial
POWER_INSTANCES := u_subband0 u_subband1 u_subband2 u_subband3 u_subband4 u_subband5

# first and last checked sample of each case, from scripts/power_window. The
# bus model of release 3.2's bench moves the cases by 14 and -24 cycles; the
# earlier benches, release 1.1's among them, keep the first pair
ifeq ($(POWER_RELEASE),1.1)
WINDOW_workload := 96919.761 103021.761
WINDOW_partial := 114561.999 120663.999
else
WINDOW_workload := 96929.253 103031.253
WINDOW_partial := 114545.727 120647.727
endif

.PHONY: power
power: $(foreach case,$(POWER_CASES),$(POWER_ROOT)/$(case).tsv)
	@for case in $(POWER_CASES); do echo "case $$case"; cat $(POWER_ROOT)/$$case.tsv; done

# one run: its configuration, then the sign-off command's power check alone
define power_run
$(POWER_ROOT)/$(1)/$(2).done:
	@mkdir -p $(POWER_ROOT)/configs $(POWER_ROOT)/$(1)
	scripts/power_config --case $(1) --from-ns $(word 1,$(WINDOW_$(1))) --to-ns $(word 2,$(WINDOW_$(1))) \
	  --build $(POWER_BUILD) --source $(POWER_SOURCE) --out $(POWER_ROOT)/configs \
	  $(if $(filter txdfe,$(2)),--level txdfe,--level subband --instance $(2)) > $(POWER_ROOT)/$(1)/$(2).config
	signoff run $$$$(cat $(POWER_ROOT)/$(1)/$(2).config) --only power --out $(POWER_ROOT)/$(1)/$(2) -j $(POWER_JOBS) \
	  > $(POWER_ROOT)/$(1)/$(2).log 2>&1
	@grep "^PASS  power\|^FAIL  power" $(POWER_ROOT)/$(1)/$(2).log
	@grep -q "^PASS  power" $(POWER_ROOT)/$(1)/$(2).log
	@touch $$@
endef
$(foreach case,$(POWER_CASES),$(foreach part,$(POWER_INSTANCES) txdfe,$(eval $(call power_run,$(case),$(part)))))

# the block's table of a case
define power_table
$(POWER_ROOT)/$(1).tsv: $(foreach part,$(POWER_INSTANCES) txdfe,$(POWER_ROOT)/$(1)/$(part).done)
	scripts/power_sum $(POWER_ROOT)/$(1) --out $$@
endef
$(foreach case,$(POWER_CASES),$(eval $(call power_table,$(case))))
