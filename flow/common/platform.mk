PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# LVT and RVT alone: the clock is met without SLVT, whose share of the
# cluster's cells its leakage budget bounds
VT_TAGS := L R
VT_NAMES := LVT RVT

SLOW_LIBS := $(foreach vt,$(VT_NAMES), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# cells that synthesis must not pick: DFFHQx4 has no scan twin, the scan
# flops come in by the scan swap, and the weakest drives crowd the pins
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# layout may size scan flops and clock gates, never pick the others
PNR_DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

PARTITION_SRAMS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
CLUSTER_SRAMS := fakeram_256x128 fakeram7_64x256
