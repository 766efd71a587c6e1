# included by the Makefile after tests/align/align.mk: every cell kind of the routed
# netlists in each set of models that a run takes, against the kit's Liberty

ifeq ($(ALIGN_DIR),)
$(error tests/cells/cells.mk takes the alignment runs' cell models, so include it after tests/align/align.mk)
endif

CELLS_DIR ?= build/checks/cells
CELLS_NETLISTS := build/txdfe/10_final.v build/subband/10_final.v
CELLS_KIT := $(FLOW_HOME)/platforms/asap7
CELLS_RTL_MODELS := $(wildcard sim/cells/*.v)

# the flow's Liberty files, every flavour at SS, TT and FF
CELLS_LIBERTY := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT, \
  $(CELLS_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(CELLS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
  $(CELLS_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(CELLS_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(CELLS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
CELLS_SEQ_SS := $(CELLS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CELLS_SEQ_TT := $(CELLS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
CELLS_LEF := $(foreach vt,R L SL,$(CELLS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELLS_VECTORS = scripts/cell_models vectors $(addprefix --liberty ,$(1)) $(addprefix --lef ,$(CELLS_LEF)) --jobs 4

# the scan shift runs take the kit's own models, table-based sequential cells included,
# copied for each flavour as tools/checks.mk copies them
CELLS_KIT_MODELS := $(wildcard $(CELLS_KIT)/verilog/stdcell/asap7sc7p5t_*.v) $(CELLS_KIT)/verilog/stdcell/empty.v

# the four-state simulator's command (CELLS_FOUR_STATE, which builds and runs at once) is
# set in tools/checks.mk; it runs the kit's UDP tables as the scan shift runs do

.PHONY: check-cell-models
check-cell-models: $(ALIGN_DIR)/cells.v
	@for netlist in $(CELLS_NETLISTS); do test -f $$netlist || { echo "CELL MODELS FAIL: no netlist $$netlist"; exit 1; }; done
	@rm -rf $(CELLS_DIR)
	@mkdir -p $(CELLS_DIR)/damaged

	@for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELLS_KIT_MODELS); done > $(CELLS_DIR)/kit.v
	@$(call CELLS_VECTORS,$(CELLS_LIBERTY)) $(addprefix --netlist ,$(CELLS_NETLISTS)) --out $(CELLS_DIR)/netlist \
	  > $(CELLS_DIR)/netlist.log 2>&1 || { cat $(CELLS_DIR)/netlist.log; exit 1; }
	@echo "netlist: $$(tail -1 $(CELLS_DIR)/netlist.log)"
	@$(call CELLS_VECTORS,$(CELLS_LIBERTY)) $(addprefix --kinds-from ,$(CELLS_RTL_MODELS)) --out $(CELLS_DIR)/rtl \
	  > $(CELLS_DIR)/rtl.log 2>&1 || { cat $(CELLS_DIR)/rtl.log; exit 1; }
	@echo "rtl: $$(tail -1 $(CELLS_DIR)/rtl.log)"

# damaged copies
	@sed 's/~(SE ? SI : D)/~(SE ? D : SI)/' $(ALIGN_DIR)/cells.v > $(CELLS_DIR)/damaged/scan_mux.v
	@sed 's/if (!CLK)/if (CLK)/' $(ALIGN_DIR)/cells.v > $(CELLS_DIR)/damaged/gate_level.v
	@sed "s/assign H = 1'b1;/assign H = 1'b0;/" sim/cells/TIEHIx1_ASAP7_75t_R.v > $(CELLS_DIR)/damaged/tie_value.v
	@sed 's/ENA | SE/ENA/' sim/cells/ICGx1_ASAP7_75t_R.v > $(CELLS_DIR)/damaged/test_enable.v
	@sed 's/not (int_fwire_s, delayed_RESETN)/not (int_fwire_s, delayed_SWAP)/; s/not (int_fwire_r, delayed_SETN)/not (int_fwire_r, delayed_RESETN)/; s/delayed_SWAP/delayed_SETN/' \
	  $(CELLS_DIR)/kit.v > $(CELLS_DIR)/damaged/set_reset.v
	@sed 's/^module DFFHQNx1_ASAP7_75t_R /module DFFHQNx1_ASAP7_75t_R_unused /' $(ALIGN_DIR)/cells.v > $(CELLS_DIR)/damaged/no_model.v
	@mkdir -p $(CELLS_DIR)/damaged/bad_table $(CELLS_DIR)/damaged/bad_function
	@sed 's/H - - : - : N/H - - : N/' $(CELLS_SEQ_SS) > $(CELLS_DIR)/damaged/bad_table/$(notdir $(CELLS_SEQ_SS))
	@sed 's/\(state_function : "CLK & IQ\)"/\1)"/' $(CELLS_SEQ_TT) \
	  > $(CELLS_DIR)/damaged/bad_function/$(notdir $(CELLS_SEQ_TT))

	@status=0; \
	build() { \
	  mkdir -p $(CELLS_DIR)/$$1; \
	  if [ $$2 = verilator ]; then \
	    $(ALIGN_VERILATOR) --top-module cell_model_tb -I$(CELLS_DIR)/$$3 --Mdir $(CELLS_DIR)/$$1/obj -o bench \
	      $$4 tests/cells/cell_model_tb.sv > $(CELLS_DIR)/$$1/build.log 2>&1 \
	      && $(CELLS_DIR)/$$1/obj/bench +vectors=$(CELLS_DIR)/$$3/vectors.hex > $(CELLS_DIR)/$$1/run.log 2>&1; \
	  else \
	    test -n "$(CELLS_FOUR_STATE)" && echo "built and run in one step" > $(CELLS_DIR)/$$1/build.log \
	      && $(CELLS_FOUR_STATE) -I$(CELLS_DIR)/$$3 --top cell_model_tb tests/cells/cell_model_tb.sv $$4 \
	      +vectors=$(CELLS_DIR)/$$3/vectors.hex > $(CELLS_DIR)/$$1/run.log 2>&1; \
	  fi || { echo "CELL MODELS FAIL: $$1 can't be built or run"; tail -5 $(CELLS_DIR)/$$1/build.log $(CELLS_DIR)/$$1/run.log; return 2; }; \
	}; \
	intact() { \
	  scripts/cell_models models --out $(CELLS_DIR)/$$3 $$4 > $(CELLS_DIR)/$$1.models.log 2>&1 \
	    || { cat $(CELLS_DIR)/$$1.models.log; status=1; return; }; \
	  build "$$@" || { status=1; return; }; \
	  if scripts/cell_models report --out $(CELLS_DIR)/$$3 --log $(CELLS_DIR)/$$1/run.log > $(CELLS_DIR)/$$1.log; \
	  then echo "$$1 ($$2): $$(tail -1 $(CELLS_DIR)/$$1.log)"; \
	  else echo "$$1 ($$2):"; cat $(CELLS_DIR)/$$1.log; status=1; fi; \
	}; \
	damaged() { \
	  if cmp -s $$5 $$6; then echo "FAIL: $$5 is not damaged"; status=1; return; fi; \
	  build $$1 $$2 $$3 "$$4" || { status=1; return; }; \
	  if scripts/cell_models report --out $(CELLS_DIR)/$$3 --log $(CELLS_DIR)/$$1/run.log --intact $(CELLS_DIR)/$$7/run.log \
	    --damaged "$$8" > $(CELLS_DIR)/$$1.log; \
	  then echo "failed as it must: $$1: $$(head -1 $(CELLS_DIR)/$$1.log)"; \
	  else echo "FAIL: $$1: $$(tail -1 $(CELLS_DIR)/$$1.log)"; status=1; fi; \
	}; \
	refused() { \
	  name=$$1; reason=$$4; \
	  if cmp -s $$2 $$3; then echo "FAIL: $$2 is not damaged"; status=1; return; fi; \
	  shift 4; "$$@" > $(CELLS_DIR)/$$name.log 2>&1; result=$$?; \
	  if [ $$result -eq 2 ] && grep -q "^CELL MODELS FAIL: .*$$reason" $(CELLS_DIR)/$$name.log; \
	  then echo "failed as it must: $$name: $$(grep -m1 "^CELL MODELS FAIL" $(CELLS_DIR)/$$name.log)"; \
	  else echo "FAIL: $$name gave exit $$result without /$$reason/"; status=1; fi; \
	}; \
	intact align verilator netlist "$(ALIGN_DIR)/cells.v"; \
	intact kit four_state netlist "$(CELLS_DIR)/kit.v"; \
	intact rtl verilator rtl "$(CELLS_RTL_MODELS)"; \
	intact rtl_four_state four_state rtl "$(CELLS_RTL_MODELS)"; \
	damaged scan_mux verilator netlist "$(CELLS_DIR)/damaged/scan_mux.v" $(CELLS_DIR)/damaged/scan_mux.v $(ALIGN_DIR)/cells.v \
	  align '^SDFHx'; \
	damaged gate_level verilator netlist "$(CELLS_DIR)/damaged/gate_level.v" $(CELLS_DIR)/damaged/gate_level.v \
	  $(ALIGN_DIR)/cells.v align '^ICGx'; \
	damaged tie_value verilator rtl "$(filter-out %/TIEHIx1_ASAP7_75t_R.v,$(CELLS_RTL_MODELS)) $(CELLS_DIR)/damaged/tie_value.v" \
	  $(CELLS_DIR)/damaged/tie_value.v sim/cells/TIEHIx1_ASAP7_75t_R.v rtl '^TIEHIx1_'; \
	damaged test_enable four_state rtl "$(filter-out %/ICGx1_ASAP7_75t_R.v,$(CELLS_RTL_MODELS)) $(CELLS_DIR)/damaged/test_enable.v" \
	  $(CELLS_DIR)/damaged/test_enable.v sim/cells/ICGx1_ASAP7_75t_R.v rtl_four_state '^ICGx1_'; \
	damaged set_reset four_state netlist "$(CELLS_DIR)/damaged/set_reset.v" $(CELLS_DIR)/damaged/set_reset.v $(CELLS_DIR)/kit.v \
	  kit '^DFFASRHQNx1_'; \
	refused no_model $(CELLS_DIR)/damaged/no_model.v $(ALIGN_DIR)/cells.v "DFFHQNx1_ASAP7_75t_R: no model" \
	  scripts/cell_models models --out $(CELLS_DIR)/netlist $(CELLS_DIR)/damaged/no_model.v; \
	refused bad_table $(CELLS_DIR)/damaged/bad_table/$(notdir $(CELLS_SEQ_SS)) $(CELLS_SEQ_SS) "row 'H - - : N' can't be read" \
	  $(call CELLS_VECTORS,$(subst $(CELLS_SEQ_SS),$(CELLS_DIR)/damaged/bad_table/$(notdir $(CELLS_SEQ_SS)),$(CELLS_LIBERTY))) \
	  $(addprefix --kinds-from ,$(CELLS_RTL_MODELS)) --out $(CELLS_DIR)/bad_table; \
	refused bad_function $(CELLS_DIR)/damaged/bad_function/$(notdir $(CELLS_SEQ_TT)) $(CELLS_SEQ_TT) \
	  "function 'CLK & IQ)' can't be read" \
	  $(call CELLS_VECTORS,$(subst $(CELLS_SEQ_TT),$(CELLS_DIR)/damaged/bad_function/$(notdir $(CELLS_SEQ_TT)),$(CELLS_LIBERTY))) \
	  $(addprefix --kinds-from ,$(CELLS_RTL_MODELS)) --out $(CELLS_DIR)/bad_function; \
	exit $$status
