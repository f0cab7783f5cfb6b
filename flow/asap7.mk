FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# liberty by corner
# LVT carries the logic. RVT views are read for the cells that the flow
# names in that flavour (the clock gates that synthesis infers, ICGx2_ASAP7_75t_R,
# and BUFx4_ASAP7_75t_R, which drives the ports in the constraints), and
# DONT_USE keeps every other RVT cell out.
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_$(1)_nldm_211120.lib.gz
LIBS_SS := $(call kit_libs,SS)
LIBS_FF := $(call kit_libs,FF)
LIBS_TT := $(call kit_libs,TT)

MACRO_LEFS := $(KIT_LEF_DIR)/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeram_256x64.lef
MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib

RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
# the kit's via resistances of setRC.tcl, in ohms a cut, for the extractor
CUT_RESISTANCES := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L
TIE_LOW := TIELOx1_ASAP7_75t_L
TIE_HIGH := TIEHIx1_ASAP7_75t_L
SPARE_FLOP := SDFHx1_ASAP7_75t_L

# cells kept out of synthesis and repair
# The fractional and xp sizes are barred as in the kit's own flow. DFFHQx4 and
# DFFLQx4 have no scan twin, and scan cells come in only by the scan swap.
# DFFASRHQNx1 stays free for the few flops with an asynchronous clear (reset
# synchronizers and the clock mux's ch_clk side), which have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFL* DHL* DLL* *_ASAP7_75t_R

# scan twins, plain flop to scan flop with the same QN polarity
SCAN_TWINS := DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L \
              DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
              DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
