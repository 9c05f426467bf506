# ASAP7 views for synthesis and layout

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR = $(PLATFORM_DIR)/lef

# Threshold flavours, the first giving flip-flops, taps and clock buffers
VT ?= LVT RVT

vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_TAG = $(call vt_tag,$(firstword $(VT)))

# Slow corner (SS, 0.63 V, 100 C), fast corner, and the typical one for the tile's sign-off view
slow_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
fast_libs = $(subst _SS_,_FF_,$(call slow_libs,$(1)))
typical_libs = $(subst _SS_,_TT_,$(call slow_libs,$(1)))
LIB_FILES = $(foreach vt,$(VT),$(call slow_libs,$(vt)))
FAST_LIB_FILES = $(foreach vt,$(VT),$(call fast_libs,$(vt)))
TYPICAL_LIB_FILES = $(foreach vt,$(VT),$(call typical_libs,$(vt)))

TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
LEF_FILES = $(TECH_LEF) $(CELL_LEFS)

# Delay-buffer SRAM (typical view only)
SRAM = fakeram7_64x256
SRAM_LEF = $(KIT_LEF_DIR)/$(SRAM).lef
SRAM_LIB = $(KIT_LIB_DIR)/$(SRAM).lib

# Cells kept out: poor pin access, flip-flops without a scan twin, and the scan flip-flops that layout swaps in
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHLx* DLLx*
