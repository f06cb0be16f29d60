# ASAP7 views and cell choices shared by both levels

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Slow corner: SS, 0.63 V, 100 C
# Flip-flops come from the LVT library alone, so that every flop has an LVT scan twin.
LIBS_SS := \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz

# Typical and fast corners, for the views that the level above reads
LIBS_TT := $(subst _SS_,_TT_,$(LIBS_SS))
LIBS_FF := $(subst _SS_,_FF_,$(LIBS_SS))

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := \
	$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

RC_TCL := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cell layouts and the layer map for the GDS
CELL_GDS := \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Cells kept out of every step
# The platform bars the thin cells for routability. Flip-flops other than DFFHQN
# are barred because only DFFHQN has an SDFH scan twin of the same drive.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L
TIE_HIGH := TIEHIx1_ASAP7_75t_L
TIE_LOW := TIELOx1_ASAP7_75t_L

export PLATFORM_DIR LIBS_SS LIBS_TT LIBS_FF TECH_LEF CELL_LEFS RC_TCL TRACKS_TCL DONT_USE_CELLS SITE TAP_CELL TIE_HIGH TIE_LOW
