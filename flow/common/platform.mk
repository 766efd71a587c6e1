# ASAP7 kit files, read in place from the installed flow
PLATFORM := asap7
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# threshold flavours; the share of SLVT cells is held by scripts/slvt_share
VT_LIST := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_FILES := $(call corner_libs,SS)
FAST_LIB_FILES := $(call corner_libs,FF)
TYPICAL_LIB_FILES := $(call corner_libs,TT)

# KLayout technology for the GDS merge; the SRAMs have no layout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fakeram.*

# SRAM macros: one typical view each
MACROS := fakeram_256x64 fakeram7_64x256 fakeram7_256x32
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIB_FILES := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# cells kept out of every netlist: the platform's congested small drives, the
# flip-flops and latches that have no scan twin, and scan flops, which only
# the scan swap places
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*

# one spare group: master and count; the ECO's synthesis maps onto these kinds only
SPARE_GROUP := INVx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AOI22x1_ASAP7_75t_R:1 \
  OAI22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1 ICGx1_ASAP7_75t_R:1 \
  TIEHIx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1
SPARE_PREFIX := spare_

PLACE_SITE := asap7sc7p5t
TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# fillers of every flavour, decaps first
FILL_CELLS := $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
