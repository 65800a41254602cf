# release 1.1: the hart mute, as a change to release 1.0's routed partition.
# rtl/, tb/ and the release's stages stay as they are; the patch is applied
# to a copy, and the change is made on the routed database by script

BUILD ?= build
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_PARTITION := $(ECO)/mps_partition

.PHONY: eco-source synth-partition-eco

# patched copy of the RTL, the testbench and the reference model
$(ECO_SRC)/patch.key: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(sort $(wildcard rtl/*/*.sv)) $(sort $(wildcard tb/*))

$(ECO_SRC)/applied: $(ECO_SRC)/patch.key
	@echo "patch: $(ECO_PATCHES)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

eco-source: $(ECO_SRC)/applied

ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/partition/*.sv))
ECO_PARTITION_RTL = $(PARTITION_RTL:%=$(ECO_SRC)/%)

# the patched copy, synthesised as the release was
$(ECO_PARTITION)/synth.key: $(ECO_SRC)/applied $(PARTITION_SRAM_LIBS) FORCE
	@STAMP_TEXT='$(value SYNTH_RUN) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(SLOW_LIBS)' \
		$(STAMP) $@ $(ECO_PARTITION_RTL) $(SYNTH_SCRIPT) $(PARTITION_SDC) $(PARTITION_SRAM_LIBS)

$(ECO_PARTITION)/synth.v: $(ECO_PARTITION)/synth.key
	@echo "synthesis: mps_partition, patched"
	@DESIGN=mps_partition RESULTS=$(ECO_PARTITION) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SLOW_LIBS) $(PARTITION_SRAM_LIBS)" RTL_FILES="$(ECO_PARTITION_RTL)" \
	SYNTH_SDC=constraints/mps_partition_func.sdc \
		$(call SYNTH_RUN,$(ECO_PARTITION)) > $(ECO_PARTITION)/synth.log 2>&1 \
		|| { tail -20 $(ECO_PARTITION)/synth.log; exit 1; }
	@grep -h -A5 '^cells ' $(ECO_PARTITION)/synth.log

synth-partition-eco: $(ECO_PARTITION)/synth.v

# the netlist difference: registers whose next state changed, with their
# new cones
ECO_VIEWS := $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(PARTITION_SRAM_LEFS)

$(ECO_PARTITION)/difference.tsv: $(PARTITION)/synth.v $(ECO_PARTITION)/synth.v scripts/eco_diff.py
	@echo "difference: $@"
	@python3 scripts/eco_diff.py $(PARTITION)/synth.v $(ECO_PARTITION)/synth.v $@.tmp $(ECO_VIEWS) \
		> $(ECO_PARTITION)/difference.log || { cat $(ECO_PARTITION)/difference.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@head -1 $(ECO_PARTITION)/difference.log

# the change on release 1.0's routed partition
eco_partition_env = $(partition_backend_env) RESULTS=$(ECO_PARTITION) STAGE=eco \
	INPUT=$(PARTITION)/final.odb ECO_DIFFERENCE=$(ECO_PARTITION)/difference.tsv

$(ECO_PARTITION)/eco.key: $(PARTITION)/final.odb $(ECO_PARTITION)/difference.tsv FORCE
	@STAMP_TEXT='$(value BACKEND_RUN) $(PNR_DONT_USE_CELLS) $(SLOW_LIBS) $(CELL_LEFS)' \
		$(STAMP) $@ $(PARTITION)/final.odb $(ECO_PARTITION)/difference.tsv flow/partition/eco.tcl \
		$(BACKEND_FLOW) $(BACKEND_SDC) $(PARTITION_SRAM_LIBS) $(PARTITION_SRAM_LEFS)

$(ECO_PARTITION)/final.odb: $(ECO_PARTITION)/eco.key
	@echo "layout: mps_partition eco"
	@start=$$(date +%s); \
	$(eco_partition_env) $(call BACKEND_RUN,flow/partition/eco.tcl,$(ECO_PARTITION)/eco.log) > /dev/null \
		|| { tail -20 $(ECO_PARTITION)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO_PARTITION)/eco.time

$(ECO_PARTITION)/final.def $(ECO_PARTITION)/final.v: $(ECO_PARTITION)/final.odb

$(ECO_PARTITION)/final.gds: $(ECO_PARTITION)/final.odb flow/common/stream.py
	@echo "gds: mps_partition eco"
	@DEF=$(ECO_PARTITION)/final.def GDS=$@ LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(PARTITION_SRAM_LEFS)" CELL_GDS="$(CELL_GDS)" ALLOW_EMPTY='fake.*' \
		$(call GDS_RUN,flow/common/stream.py,$(ECO_PARTITION)/final.gds.log) \
		|| { tail -20 $(ECO_PARTITION)/final.gds.log; exit 1; }

.PHONY: eco-partition
eco-partition: $(ECO_PARTITION)/final.odb $(ECO_PARTITION)/final.gds

# the partition's views for the top, one corner a session as the release's

ECO_PARTITION_VIEWS := $(ECO_PARTITION)/views
ECO_PARTITION_LEF := $(ECO_PARTITION_VIEWS)/mps_partition.lef

eco_view_env = $(partition_view_env) RESULTS=$(ECO_PARTITION) INPUT=$(ECO_PARTITION)/final.odb

$(ECO_PARTITION_VIEWS)/mps_partition_%.lib: $(ECO_PARTITION)/final.odb $(PARTITION_VIEWS)/func.sdc flow/partition/views.tcl $(BACKEND_FLOW)
	@mkdir -p $(@D)
	@echo "view: mps_partition eco $*"
	@$(eco_view_env) CORNERS=$* LIBS_$*="$(LIBS_$*)" TIMING_VIEW=$@ \
		$(call BACKEND_RUN,flow/partition/views.tcl,$(ECO_PARTITION_VIEWS)/$*.log) > /dev/null \
		|| { tail -20 $(ECO_PARTITION_VIEWS)/$*.log; exit 1; }

$(ECO_PARTITION_LEF): $(ECO_PARTITION)/final.odb $(PARTITION_VIEWS)/func.sdc flow/partition/views.tcl $(BACKEND_FLOW)
	@mkdir -p $(@D)
	@echo "view: mps_partition eco abstract"
	@$(eco_view_env) CORNERS=slow LIBS_slow="$(SLOW_LIBS)" ABSTRACT=$@ \
		$(call BACKEND_RUN,flow/partition/views.tcl,$(ECO_PARTITION_VIEWS)/abstract.log) > /dev/null \
		|| { tail -20 $(ECO_PARTITION_VIEWS)/abstract.log; exit 1; }

ECO_PARTITION_VIEW_FILES := $(ECO_PARTITION_LEF) $(foreach corner,slow typical fast,$(ECO_PARTITION_VIEWS)/mps_partition_$(corner).lib)

# the top: release 1.0's layout as it stands, with the changed partition's
# layout merged in place of its abstract

ECO_CLUSTER := $(ECO)/mps_cluster

$(ECO_CLUSTER)/final.gds: $(CLUSTER)/final.gds $(ECO_PARTITION)/final.gds flow/cluster/merge_blocks.py
	@mkdir -p $(@D)
	@echo "gds: mps_cluster eco"
	@TOP=mps_cluster TOP_GDS=$(CLUSTER)/final.top.gds BLOCK_GDS=$(ECO_PARTITION)/final.gds GDS=$(ECO_CLUSTER)/final.merged.gds \
		$(call CLUSTER_GDS_RUN,flow/cluster/merge_blocks.py,$(ECO_CLUSTER)/final.merge.log) \
		|| { tail -20 $(ECO_CLUSTER)/final.merge.log; exit 1; }
	@mv $(ECO_CLUSTER)/final.merged.gds $@
	@cat $(ECO_CLUSTER)/final.merge.log

.PHONY: eco-views eco-cluster signoff-partition-eco signoff-cluster-eco

eco-views: $(ECO_PARTITION_VIEW_FILES)

eco-cluster: $(ECO_CLUSTER)/final.gds

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff-partition-eco: $(ECO_PARTITION)/final.odb $(ECO_PARTITION)/final.gds
	$(SIGNOFF) run signoff/mps_partition_eco.toml -j $(BACKEND_THREADS) $(SIGNOFF_FLAGS)

signoff-cluster-eco: final-cluster $(CLUSTER_BUMP_MAP) $(ECO_PARTITION_VIEW_FILES) $(ECO_CLUSTER)/final.gds
	@test -f $(BUILD)/signoff/mps_partition_eco/report.json \
		|| { echo "signoff-cluster-eco: the changed partition has no sign-off run; make signoff-partition-eco first"; exit 1; }
	$(SIGNOFF) run signoff/mps_cluster_eco.toml -j $(CLUSTER_BACKEND_THREADS) $(SIGNOFF_FLAGS)

# release 1.0 must still rebuild exactly: its final layouts against the
# digests of its release run
.PHONY: release-1.0
release-1.0: $(PARTITION)/final.def $(CLUSTER)/final.def
	@sha256sum --strict -c runs/release_1_0.sha256

# pictures of the changed partition with the change's cells marked
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

$(ECO_PARTITION)/final.png $(ECO_PARTITION)/detail.png &: $(ECO_PARTITION)/final.gds scripts/eco_picture.py
	@echo "picture: $(ECO_PARTITION)/final.png"
	@$(PYTHON_KLAYOUT) scripts/eco_picture.py $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/final.def \
		$(ECO_PARTITION)/eco.changes.tsv $(PLATFORM_DIR)/KLayout/asap7.lyp \
		$(ECO_PARTITION)/final.png $(ECO_PARTITION)/detail.png

eco-partition: $(ECO_PARTITION)/final.png

# the own checks on the changed levels' sign-off runs
ECO_CHECKS := $(BUILD)/checks_eco
eco_check_settings = CHECKS=$(ECO_CHECKS) \
	CHECK_PARTITION_RUN=$(BUILD)/signoff/mps_partition_eco CHECK_CLUSTER_RUN=$(BUILD)/signoff/mps_cluster_eco \
	CHECK_PARTITION_DESIGN=designs/mps_partition_eco.json CHECK_CLUSTER_DESIGN=designs/mps_cluster_eco.json \
	CHECK_PARTITION_CONFIG=signoff/mps_partition_eco.toml CHECK_CLUSTER_CONFIG=signoff/mps_cluster_eco.toml

.PHONY: checks-eco
checks-eco: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $(eco_check_settings) checks
	@$(MAKE) --no-print-directory mute-timing

# the edge on which a CTRL write reaches the filter, at the changed
# partition's own ports: on the patched RTL, then on its final netlist
MUTE_TIMING := $(ECO_CHECKS)/mute_timing
MUTE_TIMING_BENCH := $(ECO_SRC)/tb/mps_partition_mute_tb.sv

.PHONY: mute-timing mute-timing-rtl
mute-timing-rtl: $(ECO_SRC)/applied check-models
	@mkdir -p $(MUTE_TIMING)
	@echo "mute timing: mps_partition, patched RTL"
	@$(CHECK_SIMULATOR) mps_partition_mute_tb $(MUTE_TIMING_BENCH) $(ECO_RTL) $(CHECK_MODELS) \
		> $(MUTE_TIMING)/rtl.log 2>&1 && grep -qx 'BENCH PASS' $(MUTE_TIMING)/rtl.log \
		|| { tail -20 $(MUTE_TIMING)/rtl.log; exit 1; }
	@tail -2 $(MUTE_TIMING)/rtl.log

mute-timing: mute-timing-rtl
	@test -f $(ECO_PARTITION)/final.v \
		|| { echo "mute-timing: $(ECO_PARTITION)/final.v is missing; make eco-partition first"; exit 1; }
	@echo "mute timing: mps_partition, final netlist"
	@$(CHECK_SIMULATOR) mps_partition_mute_tb $(MUTE_TIMING_BENCH) $(ECO_PARTITION)/final.v $(CHECK_MODELS) \
		> $(MUTE_TIMING)/netlist.log 2>&1 && grep -qx 'BENCH PASS' $(MUTE_TIMING)/netlist.log \
		|| { tail -20 $(MUTE_TIMING)/netlist.log; exit 1; }
	@tail -2 $(MUTE_TIMING)/netlist.log
