# ASAP7 views shared by both levels

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Liberty by threshold flavour and corner
# LVT is the working flavour, SLVT is for timing repair, and RVT only gives the port driver.
kit_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
driver_lib = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

LIBS_SS := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) $(call driver_lib,SS)
LIBS_TT := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT) $(call driver_lib,TT)
LIBS_FF := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF) $(call driver_lib,FF)
SYNTH_LIBS := $(call kit_libs,LVT,SS) $(call driver_lib,SS)

CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Flavours that a level adds (LEVEL.flavours, by cell suffix), for its slow flops, its delay
# cells and the logic that the ECO stage moves to a higher threshold. Every step but those that
# place them keeps them out.
flavour_name.R := RVT
flavour_name.SRAM := SRAM
flavour_libs = $(filter-out $(LIBS_$(2)),$(foreach f,$($(1).flavours),$(call kit_libs,$(flavour_name.$(f)),$(2))))
level_libs = $(strip $(LIBS_$(2)) $(call flavour_libs,$(1),$(2)))
level_lefs = $(strip $(CELL_LEFS) $(foreach f,$($(1).flavours),$(LEF_DIR)/asap7sc7p5t_28_$(f)_1x_220121a.lef))
level_dont_use = $(strip $(DONT_USE) $(foreach f,$($(1).flavours),*_ASAP7_75t_$(f)))

# Kit macros (typical view only)
TEMPLATE_MACRO := fakeram_256x128
BANK_MACRO := fakeregfile_128x64
MACRO_LEF = $(LEF_DIR)/$(1).lef
MACRO_LIB = $(LIB_DIR)/$(1).lib

SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L

# Cells kept out of every netlist
# DFFHQx4 has no scan twin, scan flops and clock gates come in by hand, and the half-drive cells crowd the pins.
DONT_USE := DFFHQx4_* SDF* ICG* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
# Timing repair may take SLVT, everything before it may not
DONT_USE_BEFORE_REPAIR := *_ASAP7_75t_SL

# Spare cluster contents, for a level's flavour of delay cells
# A cluster holds what the functional ECOs of releases 1.2 and 1.4 used, with two scan flops,
# delay cells for the hold of a metal-only fix, and its own tie cells.
spare_cells = SDFHx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NAND3x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 2 \
	AND2x4_ASAP7_75t_L 1 AND3x1_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 2 OR3x1_ASAP7_75t_L 1 OR4x1_ASAP7_75t_L 1 \
	AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 2 AO21x2_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 \
	INVx1_ASAP7_75t_L 2 INVx8_ASAP7_75t_L 2 BUFx6f_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_$(1) 2 HB4xp67_ASAP7_75t_$(1) 2

# Fill and GDS
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
level_gds = $(strip $(CELL_GDS) $(foreach f,$($(1).flavours),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(f)_220121a.gds))
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fake.*
