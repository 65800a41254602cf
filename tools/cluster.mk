# the top's runs share the machine with the partition's
CLUSTER_THREADS := 4
CLUSTER_PNR_RUN = $(PNR) --no-guess -no_init -no_splash -threads $(CLUSTER_THREADS) -exit -log $(2) $(1)
CLUSTER_VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -threads $(CLUSTER_THREADS) -exit -log $(2) $(1)
