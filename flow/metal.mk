# release 2.1: a change of release 2.0 in metal alone. rtl/, tb/ and the
# base's stages stay as they are; the patches are applied to a copy, and the
# change is made on each level's routed database by script

BUILD ?= build
METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
METAL_PARTITION := $(METAL)/mps_partition
METAL_CLUSTER := $(METAL)/mps_cluster

.PHONY: metal-source

# patched copy of the RTL, the testbench and the reference model
$(METAL_SRC)/patch.key: FORCE
	@$(STAMP) $@ $(METAL_PATCHES) $(sort $(wildcard rtl/*/*.sv)) $(sort $(wildcard tb/*))

$(METAL_SRC)/applied: $(METAL_SRC)/patch.key
	@echo "patch: $(METAL_PATCHES)"
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	@cp -r rtl tb $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	@touch $@

metal-source: $(METAL_SRC)/applied

METAL_PARTITION_RTL = $(PARTITION_RTL:%=$(METAL_SRC)/%)
METAL_CLUSTER_RTL = $(CLUSTER_RTL:%=$(METAL_SRC)/%)

.PHONY: synth-partition-metal synth-cluster-metal

# the patched copy, synthesized as the base was
$(METAL_PARTITION)/synth.key: $(METAL_SRC)/applied $(PARTITION_SRAM_LIBS) FORCE
	@STAMP_TEXT='$(value SYNTH_RUN) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(SLOW_LIBS)' \
		$(STAMP) $@ $(METAL_PARTITION_RTL) $(SYNTH_SCRIPT) $(PARTITION_SDC) $(PARTITION_SRAM_LIBS)

$(METAL_PARTITION)/synth.v: $(METAL_PARTITION)/synth.key
	@echo "synthesis: mps_partition, patched"
	@DESIGN=mps_partition RESULTS=$(METAL_PARTITION) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SLOW_LIBS) $(PARTITION_SRAM_LIBS)" RTL_FILES="$(METAL_PARTITION_RTL)" \
	SYNTH_SDC=constraints/mps_partition_func.sdc \
		$(call SYNTH_RUN,$(METAL_PARTITION)) > $(METAL_PARTITION)/synth.log 2>&1 \
		|| { tail -20 $(METAL_PARTITION)/synth.log; exit 1; }
	@grep -h -A5 '^cells ' $(METAL_PARTITION)/synth.log

# the top reads the base partition's slow view, as the base's synthesis did
$(METAL_CLUSTER)/synth.key: $(METAL_SRC)/applied $(CLUSTER_SRAM_LIBS) $(PARTITION_VIEWS_BUILT) FORCE
	@STAMP_TEXT='$(value SYNTH_RUN) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(SLOW_LIBS)' \
		$(STAMP) $@ $(METAL_CLUSTER_RTL) $(SYNTH_SCRIPT) $(CLUSTER_SDC) $(CLUSTER_SRAM_LIBS) \
		$(PARTITION_VIEWS)/mps_partition_slow.lib

$(METAL_CLUSTER)/synth.v: $(METAL_CLUSTER)/synth.key
	@echo "synthesis: mps_cluster, patched"
	@DESIGN=mps_cluster RESULTS=$(METAL_CLUSTER) THREADS=$(CLUSTER_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(CLUSTER_LIBS)" RTL_FILES="$(METAL_CLUSTER_RTL)" \
	SYNTH_SDC=constraints/mps_cluster_func.sdc \
		$(call SYNTH_RUN,$(METAL_CLUSTER)) > $(METAL_CLUSTER)/synth.log 2>&1 \
		|| { tail -20 $(METAL_CLUSTER)/synth.log; exit 1; }
	@grep -h -A5 '^cells ' $(METAL_CLUSTER)/synth.log

synth-partition-metal: $(METAL_PARTITION)/synth.v

synth-cluster-metal: $(METAL_CLUSTER)/synth.v

# changed endpoints: the equivalence checker between the base's and the
# patched synthesized netlists, whose differing points the plan's ends must
# match (Implementation plan, Releases 2.0 and 2.1); random values would
# miss a term that one record in a million sets
METAL_PARTITION_ENDS := --changed '0=u_ingress.qualify[0]' '1=u_ingress.qualify[1]' \
	--reads '0=u_ingress.rec_latency[0:11]' '1=u_ingress.rec_latency[12:23]'

$(METAL_PARTITION)/ends.tsv: private export METAL_ENDS_JOB = $(call metal_ends_job,mps_partition,$(SLOW_LIBS) $(PARTITION_SRAM_LIBS),[core_clk],)
$(METAL_PARTITION)/ends.tsv: $(PARTITION)/synth.v $(METAL_PARTITION)/synth.v scripts/metal_ends.py
	@echo "metal ends: mps_partition"
	$(call metal_ends_run,$(realpath $(METAL_PARTITION)),$(PARTITION)/synth.v)
	@python3 scripts/metal_ends.py $(METAL_PARTITION)/ends/report.json $(PARTITION)/synth.v $(METAL_PARTITION)/synth.v \
		$@.tmp $(METAL_PARTITION_ENDS)
	@mv $@.tmp $@

.PHONY: metal-ends-partition
metal-ends-partition: $(METAL_PARTITION)/ends.tsv

# the change on the base's routed partition
metal_partition_env = $(partition_backend_env) RESULTS=$(METAL_PARTITION) STAGE=metal \
	INPUT=$(PARTITION)/final.odb METAL_ENDS=$(METAL_PARTITION)/ends.tsv

$(METAL_PARTITION)/metal.key: $(PARTITION)/final.odb $(METAL_PARTITION)/ends.tsv FORCE
	@STAMP_TEXT='$(value BACKEND_RUN) $(PNR_DONT_USE_CELLS) $(SLOW_LIBS) $(CELL_LEFS)' \
		$(STAMP) $@ $(PARTITION)/final.odb $(METAL_PARTITION)/ends.tsv flow/partition/metal.tcl flow/common/spares.tcl \
		$(BACKEND_FLOW) $(BACKEND_SDC) $(PARTITION_SRAM_LIBS) $(PARTITION_SRAM_LEFS)

$(METAL_PARTITION)/final.odb: $(METAL_PARTITION)/metal.key
	@echo "layout: mps_partition metal"
	@start=$$(date +%s); \
	$(metal_partition_env) $(call BACKEND_RUN,flow/partition/metal.tcl,$(METAL_PARTITION)/metal.log) > /dev/null \
		|| { tail -20 $(METAL_PARTITION)/metal.log; exit 1; }; \
	echo "metal $$(( $$(date +%s) - start )) s" > $(METAL_PARTITION)/metal.time

$(METAL_PARTITION)/final.def $(METAL_PARTITION)/final.v: $(METAL_PARTITION)/final.odb

$(METAL_PARTITION)/final.gds: $(METAL_PARTITION)/final.odb flow/common/stream.py
	@echo "gds: mps_partition metal"
	@DEF=$(METAL_PARTITION)/final.def GDS=$@ LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(PARTITION_SRAM_LEFS)" CELL_GDS="$(CELL_GDS)" ALLOW_EMPTY='fake.*' \
		$(call GDS_RUN,flow/common/stream.py,$(METAL_PARTITION)/final.gds.log) \
		|| { tail -20 $(METAL_PARTITION)/final.gds.log; exit 1; }

# the partition's views for the top, one corner a session as the base's
METAL_PARTITION_VIEWS := $(METAL_PARTITION)/views
METAL_PARTITION_LEF := $(METAL_PARTITION_VIEWS)/mps_partition.lef

metal_view_env = $(partition_view_env) RESULTS=$(METAL_PARTITION) INPUT=$(METAL_PARTITION)/final.odb

$(METAL_PARTITION_VIEWS)/mps_partition_%.lib: $(METAL_PARTITION)/final.odb $(PARTITION_VIEWS)/func.sdc flow/partition/views.tcl $(BACKEND_FLOW)
	@mkdir -p $(@D)
	@echo "view: mps_partition metal $*"
	@$(metal_view_env) CORNERS=$* LIBS_$*="$(LIBS_$*)" TIMING_VIEW=$@ \
		$(call BACKEND_RUN,flow/partition/views.tcl,$(METAL_PARTITION_VIEWS)/$*.log) > /dev/null \
		|| { tail -20 $(METAL_PARTITION_VIEWS)/$*.log; exit 1; }

$(METAL_PARTITION_LEF): $(METAL_PARTITION)/final.odb $(PARTITION_VIEWS)/func.sdc flow/partition/views.tcl $(BACKEND_FLOW)
	@mkdir -p $(@D)
	@echo "view: mps_partition metal abstract"
	@$(metal_view_env) CORNERS=slow LIBS_slow="$(SLOW_LIBS)" ABSTRACT=$@ \
		$(call BACKEND_RUN,flow/partition/views.tcl,$(METAL_PARTITION_VIEWS)/abstract.log) > /dev/null \
		|| { tail -20 $(METAL_PARTITION_VIEWS)/abstract.log; exit 1; }

METAL_PARTITION_VIEW_FILES := $(METAL_PARTITION_LEF) $(foreach corner,slow typical fast,$(METAL_PARTITION_VIEWS)/mps_partition_$(corner).lib)

.PHONY: metal-partition metal-views
metal-partition: $(METAL_PARTITION)/final.odb $(METAL_PARTITION)/final.gds

metal-views: $(METAL_PARTITION_VIEW_FILES)

# the top: each changed revision bit moves to the other cell of its pair
METAL_CLUSTER_ENDS := --revision 'u_registers.u_revision.g_bit[0:7].u_bit'

$(METAL_CLUSTER)/ends.tsv: private export METAL_ENDS_JOB = $(call metal_ends_job,mps_cluster,$(CLUSTER_LIBS),[core_clk$(comma) axi_clk],control_rule: off)
$(METAL_CLUSTER)/ends.tsv: $(CLUSTER)/synth.v $(METAL_CLUSTER)/synth.v scripts/metal_ends.py
	@echo "metal ends: mps_cluster"
	$(call metal_ends_run,$(realpath $(METAL_CLUSTER)),$(CLUSTER)/synth.v)
	@python3 scripts/metal_ends.py $(METAL_CLUSTER)/ends/report.json $(CLUSTER)/synth.v $(METAL_CLUSTER)/synth.v \
		$@.tmp $(METAL_CLUSTER_ENDS)
	@mv $@.tmp $@

metal_cluster_env = $(cluster_backend_env) RESULTS=$(METAL_CLUSTER) STAGE=metal \
	INPUT=$(CLUSTER)/final.odb METAL_ENDS=$(METAL_CLUSTER)/ends.tsv

$(METAL_CLUSTER)/metal.key: $(CLUSTER)/final.odb $(METAL_CLUSTER)/ends.tsv FORCE
	@STAMP_TEXT='$(value CLUSTER_BACKEND_RUN) $(PNR_DONT_USE_CELLS) $(SLOW_LIBS) $(CELL_LEFS)' \
		$(STAMP) $@ $(CLUSTER)/final.odb $(METAL_CLUSTER)/ends.tsv flow/cluster/metal.tcl \
		$(CLUSTER_BACKEND_FLOW) $(CLUSTER_BACKEND_SDC) $(CLUSTER_SRAM_LIBS) $(CLUSTER_SRAM_LEFS) $(CLUSTER_PARTITION_VIEWS)

$(METAL_CLUSTER)/final.odb: $(METAL_CLUSTER)/metal.key
	@echo "layout: mps_cluster metal"
	@start=$$(date +%s); \
	$(metal_cluster_env) $(call CLUSTER_BACKEND_RUN,flow/cluster/metal.tcl,$(METAL_CLUSTER)/metal.log) > /dev/null \
		|| { tail -20 $(METAL_CLUSTER)/metal.log; exit 1; }; \
	echo "metal $$(( $$(date +%s) - start )) s" > $(METAL_CLUSTER)/metal.time

$(METAL_CLUSTER)/final.def $(METAL_CLUSTER)/final.v: $(METAL_CLUSTER)/final.odb

# the top's own layout, then the changed partition's in place of its
# abstract
$(METAL_CLUSTER)/final.gds: $(METAL_CLUSTER)/final.odb $(METAL_PARTITION)/final.gds flow/common/stream.py flow/cluster/merge_blocks.py
	@echo "gds: mps_cluster metal"
	@DEF=$(METAL_CLUSTER)/final.def GDS=$(METAL_CLUSTER)/final.top.gds LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_SRAM_LEFS) $(PARTITION_LEF)" CELL_GDS="$(CLUSTER_CELL_GDS)" \
	ALLOW_EMPTY='fake.*|mps_partition' \
		$(call CLUSTER_GDS_RUN,flow/common/stream.py,$(METAL_CLUSTER)/final.gds.log) \
		|| { tail -20 $(METAL_CLUSTER)/final.gds.log; exit 1; }
	@TOP=mps_cluster TOP_GDS=$(METAL_CLUSTER)/final.top.gds BLOCK_GDS=$(METAL_PARTITION)/final.gds \
	GDS=$(METAL_CLUSTER)/final.merged.gds \
		$(call CLUSTER_GDS_RUN,flow/cluster/merge_blocks.py,$(METAL_CLUSTER)/final.merge.log) \
		|| { tail -20 $(METAL_CLUSTER)/final.merge.log; exit 1; }
	@mv $(METAL_CLUSTER)/final.merged.gds $@
	@cat $(METAL_CLUSTER)/final.gds.log $(METAL_CLUSTER)/final.merge.log

.PHONY: metal-cluster signoff-partition-metal signoff-cluster-metal
metal-cluster: $(METAL_CLUSTER)/final.odb $(METAL_CLUSTER)/final.gds

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff-partition-metal: $(METAL_PARTITION)/final.odb $(METAL_PARTITION)/final.gds
	$(SIGNOFF) run signoff/mps_partition_metal.toml -j $(BACKEND_THREADS) $(SIGNOFF_FLAGS)

signoff-cluster-metal: $(METAL_CLUSTER)/final.odb $(METAL_CLUSTER)/final.gds $(CLUSTER_BUMP_MAP) $(METAL_PARTITION_VIEW_FILES)
	@test -f $(BUILD)/signoff/mps_partition_metal/report.json \
		|| { echo "signoff-cluster-metal: the changed partition has no sign-off run; make signoff-partition-metal first"; exit 1; }
	$(SIGNOFF) run signoff/mps_cluster_metal.toml -j $(CLUSTER_BACKEND_THREADS) $(SIGNOFF_FLAGS)

# release 2.0 must still rebuild exactly: its final layouts against the
# digests of its release run
.PHONY: release-2.0
release-2.0: $(PARTITION)/final.def $(CLUSTER)/final.def
	@sha256sum --strict -c runs/release_2_0.sha256

# the own checks on the changed levels' sign-off runs
METAL_CHECKS := $(BUILD)/checks_metal
metal_check_settings = CHECKS=$(METAL_CHECKS) CHECK_SOURCE=$(METAL_SRC) \
	CHECK_PARTITION_RUN=$(BUILD)/signoff/mps_partition_metal CHECK_CLUSTER_RUN=$(BUILD)/signoff/mps_cluster_metal \
	CHECK_PARTITION_DESIGN=designs/mps_partition_metal.json CHECK_CLUSTER_DESIGN=designs/mps_cluster_metal.json \
	CHECK_PARTITION_CONFIG=signoff/mps_partition_metal.toml CHECK_CLUSTER_CONFIG=signoff/mps_cluster_metal.toml

.PHONY: checks-metal
checks-metal: $(METAL_SRC)/applied
	@$(MAKE) --no-print-directory $(metal_check_settings) checks saturated-latency

# pictures: each base level with its spares, and the changed partition with
# the used spares and rerouted wires
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: spare-pictures metal-pictures metal-masks metal-drc-windows metal-drc-windows-cluster

$(PARTITION)/spares.png: $(PARTITION)/final.gds $(PARTITION)/final.def scripts/spare_picture.py
	@$(PYTHON_KLAYOUT) scripts/spare_picture.py $(PARTITION)/final.gds $(PARTITION)/final.def $(LAYER_PROPERTIES) $@

$(CLUSTER)/spares.png: $(CLUSTER)/final.gds $(CLUSTER)/final.def scripts/spare_picture.py
	@$(PYTHON_KLAYOUT) scripts/spare_picture.py $(CLUSTER)/final.gds $(CLUSTER)/final.def $(LAYER_PROPERTIES) $@ \
		--size 1000 742

spare-pictures: $(PARTITION)/spares.png $(CLUSTER)/spares.png

$(METAL_PARTITION)/spares.png $(METAL_PARTITION)/spares_detail.png &: $(METAL_PARTITION)/final.gds \
		$(METAL_PARTITION)/final.def $(METAL_PARTITION)/final.odb scripts/spare_picture.py
	@$(PYTHON_KLAYOUT) scripts/spare_picture.py $(METAL_PARTITION)/final.gds $(METAL_PARTITION)/final.def \
		$(LAYER_PROPERTIES) $(METAL_PARTITION)/spares.png --changes $(METAL_PARTITION)/metal.changes.tsv \
		--detail $(METAL_PARTITION)/spares_detail.png

metal-pictures: $(METAL_PARTITION)/spares.png

# layers on which each changed level differs from the base: the partition's
# whole layout, and the top's own layout without the partitions
metal-masks: $(PARTITION)/final.gds $(CLUSTER)/final.gds $(METAL_PARTITION)/final.gds $(METAL_CLUSTER)/final.gds
	@echo "masks: mps_partition"
	@$(PYTHON_KLAYOUT) scripts/mask_diff.py $(PARTITION)/final.gds $(METAL_PARTITION)/final.gds \
		| tee $(METAL_PARTITION)/masks.txt
	@echo "masks: mps_cluster, own layout"
	@$(PYTHON_KLAYOUT) scripts/mask_diff.py $(CLUSTER)/final.top.gds $(METAL_CLUSTER)/final.top.gds \
		| tee $(METAL_CLUSTER)/masks.txt

# the DRC windows that hold the partition's change, against the sign-off
# run's draw and the further draws named in METAL_DRC_SEEDS; each further
# draw is a drc run of its own, with its own --out
METAL_DRC_SEEDS ?=
METAL_DRC_GRID := 9 18

drc-partition-metal-seed%:
	$(SIGNOFF) run signoff/mps_partition_metal.toml --only drc --seed $* -j 3 \
		--out $(BUILD)/signoff/drc_partition_metal_seed$*

metal-drc-windows:
	@$(PYTHON_KLAYOUT) scripts/drc_windows.py $(METAL_PARTITION)/final.def $(METAL_PARTITION)/metal.changes.tsv \
		$(CELL_LEFS) --grid $(METAL_DRC_GRID) --draws sign-off=$(BUILD)/signoff/mps_partition_metal/drc \
		$(foreach seed,$(METAL_DRC_SEEDS),seed$(seed)=$(BUILD)/signoff/drc_partition_metal_seed$(seed)/drc) \
		| tee $(METAL_PARTITION)/drc_windows.txt

# the top's change, against its sign-off run's draw
METAL_CLUSTER_DRC_GRID := 38 29

metal-drc-windows-cluster:
	@$(PYTHON_KLAYOUT) scripts/drc_windows.py $(METAL_CLUSTER)/final.def $(METAL_CLUSTER)/metal.changes.tsv \
		$(CELL_LEFS) --grid $(METAL_CLUSTER_DRC_GRID) --draws sign-off=$(BUILD)/signoff/mps_cluster_metal/drc \
		| tee $(METAL_CLUSTER)/drc_windows.txt
