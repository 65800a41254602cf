# the top's runs share the machine with the partition's
CLUSTER_THREADS := 4
CLUSTER_PNR_RUN = $(PNR) --no-guess -no_init -no_splash -threads $(CLUSTER_THREADS) -exit -log $(2) $(1)
CLUSTER_VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -threads $(CLUSTER_THREADS) -exit -log $(2) $(1)

# the back end of the top takes the share of the machine that the
# partition's back end takes
CLUSTER_BACKEND_THREADS := 6
CLUSTER_BACKEND_HOOKS := tools/cluster_hooks.tcl
CLUSTER_BACKEND_RUN = $(PNR) --no-guess -no_init -no_splash -threads $(CLUSTER_BACKEND_THREADS) -exit -log $(2) $(1)

CLUSTER_GDS_TOOL := klayout
CLUSTER_GDS_RUN = $(CLUSTER_GDS_TOOL) -zz -r $(1) > $(2) 2>&1
