# two products from one source: the four-bank cluster, and with BANKS=8
# the eight-bank derivative, which the design descriptions select by the
# same define; each product builds in folders of its own
BANKS ?= 4

ifeq ($(BANKS),4)
PRODUCT :=
RTL_DEFINES :=
else ifeq ($(BANKS),8)
PRODUCT := _8bank
RTL_DEFINES := MPS_NUM_BANKS=8
else
$(error BANKS is 4 or 8, not $(BANKS))
endif

PARTITION ?= build/mps_partition$(PRODUCT)
CLUSTER ?= build/mps_cluster$(PRODUCT)

# the derivative is built and signed off at 850 MHz alone
ifeq ($(BANKS),8)
PARTITION_FUNC_SDC := constraints/mps_partition_func.sdc
CLUSTER_FUNC_SDC := constraints/mps_cluster_func.sdc
endif
