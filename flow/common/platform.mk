PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# LVT and RVT for synthesis; layout may swap combinational cells to SLVT
# by slack, whose share of the cluster's cells its leakage budget bounds.
# Flip-flops, clock buffers and clock gates never take SLVT: the SLVT
# sequential view is not read, and the clock tree names its buffers
VT_TAGS := L R SL
VT_NAMES := LVT RVT

SLOW_LIBS := $(foreach vt,$(VT_NAMES), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# cells that synthesis must not pick: DFFHQx4 has no scan twin, the scan
# flops come in by the scan swap, the weakest drives crowd the pins, and
# SLVT comes in by slack in layout alone
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL

# layout may size scan flops and clock gates, never pick the others
PNR_DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

PARTITION_SRAMS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
CLUSTER_SRAMS := fakeram_256x128 fakeram7_64x256

# the layout is built for the 1.0 GHz grade and signed off at both grades;
# each grade has its own functional constraints (constraints/)
PARTITION_FUNC_SDC := constraints/mps_partition_func_1ghz.sdc
CLUSTER_FUNC_SDC := constraints/mps_cluster_func_1ghz.sdc
