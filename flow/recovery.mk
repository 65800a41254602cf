# power recovery of the four-bank product's routed layouts: cells swapped
# to a higher threshold voltage of the same footprint by slack, with no
# wire, pin or place changed (Implementation plan, Release 3.1)

.PHONY: release-3-0 recover-partition recover-cluster signoff-partition-recovered signoff-cluster-recovered

# release 3.0's final layouts against the digests of the release; they hold
# at the commits of releases 3.0 to 4.0, whose sources built them, and no
# later step depends on them
RELEASE_DIGESTS := runs/release_3_0.sha256

$(BUILD)/release_3_0.digests: $(PARTITION)/final.def $(CLUSTER)/final.def $(RELEASE_DIGESTS)
	@sha256sum -c $(RELEASE_DIGESTS) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

release-3-0: $(BUILD)/release_3_0.digests

# margins in the recovery's own timing: the base layout's worst setup slack
# by sign-off at 1.0 GHz, one swap's delay step at SS (14.4 ps, the tenth
# percentile from the top of the kit's LVT to RVT steps) and the most that
# the recovery's timing read over sign-off's at any endpoint near the worst
# on the base (make recovery-offsets): the partition 21.4 + 14.4 + 0.1, the
# top 101.9 + 14.4 + 4.8, and the partition's pins in the flat cluster
# against the top's 101.9 ps, 101.9 + 14.4 + 9.3 (Implementation plan,
# Recovery of the four-bank base)
RECOVERY_STEP_PS := 14.4
RECOVERY_MARGIN_mps_partition := 35.9
RECOVERY_MARGIN_mps_cluster := 121.1
RECOVERY_BOUNDARY_MARGIN_PS := 125.6
RECOVERY_HOLD_MARGIN_PS := 20

# the srams' views are typical only: the constraints derate their late arcs
# by 1.10, and with the kit's logic's SS ratio of 1.38 in their place every
# path keeps one step above that timing's worst slack as well
RECOVERY_SRAM_DERATE := 1.10
RECOVERY_SRAM_STRESS_DERATE := 1.38

# parasitics of the routed wires, extracted once from each final DEF
RECOVERY_PARTITION_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PARTITION_SRAM_LEFS)
RECOVERY_CLUSTER_LEFS = $(TECH_LEF) $(CELL_LEFS) $(CLUSTER_SRAM_LEFS) $(PARTITION_LEF)

$(PARTITION)/final.spef: $(PARTITION)/final.def flow/common/extract.tcl
	@echo "parasitics: mps_partition final"
	@LEFS="$(RECOVERY_PARTITION_LEFS)" DEF=$(PARTITION)/final.def SPEF=$@.tmp \
		$(call VIEWER_RUN,flow/common/extract.tcl,$(PARTITION)/final.spef.log) > /dev/null \
		|| { tail -20 $(PARTITION)/final.spef.log; exit 1; }
	@mv $@.tmp $@

$(CLUSTER)/final.spef: $(CLUSTER)/final.def flow/common/extract.tcl
	@echo "parasitics: mps_cluster final"
	@LEFS="$(RECOVERY_CLUSTER_LEFS)" DEF=$(CLUSTER)/final.def SPEF=$@.tmp \
		$(call VIEWER_RUN,flow/common/extract.tcl,$(CLUSTER)/final.spef.log) > /dev/null \
		|| { tail -20 $(CLUSTER)/final.spef.log; exit 1; }
	@mv $@.tmp $@

# the partition's pins as the flat cluster of release 3.0 times them, the
# worst of the four copies
RECOVERY_FLAT_LIBS = $(SLOW_LIBS) $(PARTITION_SRAM_LIBS) $(CLUSTER_SRAM_LIBS)

$(PARTITION)/boundary.tsv: $(PARTITION)/final.v $(CLUSTER)/final.v $(PARTITION)/final.spef $(CLUSTER)/final.spef \
		$(CLUSTER_FUNC_SDC) constraints/mps_cluster_clock.sdc flow/partition/boundary.tcl scripts/read_levels.tcl
	@echo "boundary: mps_partition in the flat cluster"
	@LIBS="$(RECOVERY_FLAT_LIBS)" STAGE=final TOP=mps_cluster PARTITION=mps_partition PARTITION_COPIES=4 \
	NETLISTS="$(PARTITION)/final.v $(CLUSTER)/final.v" TOP_SPEF=$(CLUSTER)/final.spef PARTITION_SPEF=$(PARTITION)/final.spef \
	PARTITION_SRAMS='$(PARTITION_SRAMS:%=*/%)' SDC=$(CLUSTER_FUNC_SDC) BOUNDARY=$@.tmp PIN_SLACKS=$(PARTITION)/boundary.pins.tsv PNR_HOOKS=$(CLUSTER_BACKEND_HOOKS) \
		$(call FLAT_TIMING_RUN,flow/partition/boundary.tcl,$(PARTITION)/boundary.log) > /dev/null \
		|| { tail -20 $(PARTITION)/boundary.log; exit 1; }
	@mv $@.tmp $@
	@grep -h '^boundary:' $(PARTITION)/boundary.log

RECOVERY_FLOW := flow/common/recover.tcl flow/common/corners.tcl

recovery_env = STAGE=recover SPEF=$(1)/final.spef SWAPS=$(1)/recover.swaps.tsv MARGIN_PS=$(RECOVERY_MARGIN_$(notdir $(1))) \
	STEP_PS=$(RECOVERY_STEP_PS) HOLD_MARGIN_PS=$(RECOVERY_HOLD_MARGIN_PS) SRAM_DERATE=$(RECOVERY_SRAM_DERATE) \
	SRAM_STRESS_DERATE=$(RECOVERY_SRAM_STRESS_DERATE)

# the partition

$(PARTITION)/recover.key: $(PARTITION)/final.odb $(PARTITION)/final.spef $(PARTITION)/boundary.tsv FORCE
	@STAMP_TEXT='$(value BACKEND_RUN) $(PNR_DONT_USE_CELLS) $(SLOW_LIBS) $(CELL_LEFS) $(RECOVERY_MARGIN_$(notdir $(PARTITION))) $(RECOVERY_BOUNDARY_MARGIN_PS) $(RECOVERY_STEP_PS) $(RECOVERY_HOLD_MARGIN_PS) $(RECOVERY_SRAM_DERATE) $(RECOVERY_SRAM_STRESS_DERATE)' \
		$(STAMP) $@ $(PARTITION)/final.odb $(PARTITION)/final.spef $(PARTITION)/boundary.tsv \
		$(RECOVERY_FLOW) $(BACKEND_FLOW) $(BACKEND_SDC) $(PARTITION_SRAM_LIBS)

$(PARTITION)/recover.odb $(PARTITION)/recover.def $(PARTITION)/recover.v $(PARTITION)/recover.swaps.tsv &: $(PARTITION)/recover.key
	@echo "layout: mps_partition recover"
	@$(partition_backend_env) $(call recovery_env,$(PARTITION)) INPUT=$(PARTITION)/final.odb \
	BOUNDARY=$(PARTITION)/boundary.tsv BOUNDARY_MARGIN_PS=$(RECOVERY_BOUNDARY_MARGIN_PS) SRAM_CELLS='$(PARTITION_SRAMS:%=*/%)' \
		$(call BACKEND_RUN,flow/common/recover.tcl,$(PARTITION)/recover.log) > /dev/null \
		|| { tail -20 $(PARTITION)/recover.log; exit 1; }
	@grep -h '^recovery:' $(PARTITION)/recover.log

$(PARTITION)/recover.gds: $(PARTITION)/recover.odb flow/common/stream.py
	@echo "gds: mps_partition recover"
	@DEF=$(PARTITION)/recover.def GDS=$@ LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(PARTITION_SRAM_LEFS)" CELL_GDS="$(CELL_GDS)" ALLOW_EMPTY='fake.*' \
		$(call GDS_RUN,flow/common/stream.py,$(PARTITION)/recover.gds.log) \
		|| { tail -20 $(PARTITION)/recover.gds.log; exit 1; }

# the recovered partition's views, each corner in a session of its own; the
# abstract must be the base layout's, since no pin or obstruction moved
RECOVERED_VIEWS := $(PARTITION)/recover_views

recovered_view_env = $(partition_env) THREADS=$(BACKEND_THREADS) PNR_HOOKS=$(BACKEND_HOOKS) \
	MACRO_LIBS="$(PARTITION_SRAM_LIBS)" FUNC_SDC=$(PARTITION_VIEWS)/func.sdc \
	STAGE=views INPUT=$(PARTITION)/recover.odb

$(RECOVERED_VIEWS)/mps_partition_%.lib: $(PARTITION)/recover.odb $(PARTITION_VIEWS)/func.sdc flow/partition/views.tcl $(BACKEND_FLOW)
	@mkdir -p $(@D)
	@echo "view: mps_partition recover $*"
	@$(recovered_view_env) CORNERS=$* LIBS_$*="$(LIBS_$*)" TIMING_VIEW=$@ \
		$(call BACKEND_RUN,flow/partition/views.tcl,$(RECOVERED_VIEWS)/$*.log) > /dev/null \
		|| { tail -20 $(RECOVERED_VIEWS)/$*.log; exit 1; }

$(RECOVERED_VIEWS)/mps_partition.lef: $(PARTITION)/recover.odb $(PARTITION_VIEWS)/func.sdc flow/partition/views.tcl $(BACKEND_FLOW) \
		$(PARTITION_LEF)
	@mkdir -p $(@D)
	@echo "view: mps_partition recover abstract"
	@$(recovered_view_env) CORNERS=slow LIBS_slow="$(SLOW_LIBS)" ABSTRACT=$@.tmp \
		$(call BACKEND_RUN,flow/partition/views.tcl,$(RECOVERED_VIEWS)/abstract.log) > /dev/null \
		|| { tail -20 $(RECOVERED_VIEWS)/abstract.log; exit 1; }
	@cmp $@.tmp $(PARTITION_LEF) || { echo "recovery: the partition's abstract differs from the base layout's"; exit 1; }
	@mv $@.tmp $@

RECOVERED_VIEWS_BUILT := $(RECOVERED_VIEWS)/mps_partition.lef \
	$(foreach corner,slow typical fast,$(RECOVERED_VIEWS)/mps_partition_$(corner).lib)

recover-partition: THREADS := $(BACKEND_THREADS)
recover-partition: $(PARTITION)/recover.gds $(PARTITION)/recover.png $(RECOVERED_VIEWS_BUILT)

# the top, timed against the recovered partition's views; the reset trees
# that shift mode times from the ports keep their cells
RECOVERY_RESET_PORTS := core_rst_n axi_rst_n
RECOVERY_RESET_BYPASSES := u_core_reset_sync.u_bypass u_axi_reset_sync.u_bypass

$(CLUSTER)/recover.key: $(CLUSTER)/final.odb $(CLUSTER)/final.spef $(RECOVERED_VIEWS_BUILT) FORCE
	@STAMP_TEXT='$(value CLUSTER_BACKEND_RUN) $(PNR_DONT_USE_CELLS) $(SLOW_LIBS) $(CELL_LEFS) $(RECOVERY_MARGIN_$(notdir $(CLUSTER))) $(RECOVERY_RESET_PORTS) $(RECOVERY_RESET_BYPASSES) $(RECOVERY_STEP_PS) $(RECOVERY_HOLD_MARGIN_PS) $(RECOVERY_SRAM_DERATE) $(RECOVERY_SRAM_STRESS_DERATE)' \
		$(STAMP) $@ $(CLUSTER)/final.odb $(CLUSTER)/final.spef $(RECOVERED_VIEWS_BUILT) $(RECOVERY_FLOW) \
		$(CLUSTER_BACKEND_FLOW) $(CLUSTER_BACKEND_SDC) $(CLUSTER_SRAM_LIBS)

$(CLUSTER)/recover.odb $(CLUSTER)/recover.def $(CLUSTER)/recover.v $(CLUSTER)/recover.swaps.tsv &: $(CLUSTER)/recover.key
	@echo "layout: mps_cluster recover"
	@$(cluster_backend_env) $(call recovery_env,$(CLUSTER)) INPUT=$(CLUSTER)/final.odb \
	LIBS_slow="$(SLOW_LIBS) $(RECOVERED_VIEWS)/mps_partition_slow.lib" \
	LIBS_fast="$(subst _SS_,_FF_,$(SLOW_LIBS)) $(RECOVERED_VIEWS)/mps_partition_fast.lib" \
	SRAM_CELLS='$(CLUSTER_SRAMS:%=*/%)' RESET_PORTS='$(RECOVERY_RESET_PORTS)' RESET_BYPASSES='$(RECOVERY_RESET_BYPASSES)' \
		$(call CLUSTER_BACKEND_RUN,flow/common/recover.tcl,$(CLUSTER)/recover.log) > /dev/null \
		|| { tail -20 $(CLUSTER)/recover.log; exit 1; }
	@grep -h '^recovery:' $(CLUSTER)/recover.log

# the top's own cells, then the recovered partition's layout in place of
# its abstract
$(CLUSTER)/recover.gds: $(CLUSTER)/recover.odb $(PARTITION)/recover.gds flow/common/stream.py flow/cluster/merge_blocks.py
	@echo "gds: mps_cluster recover"
	@DEF=$(CLUSTER)/recover.def GDS=$(CLUSTER)/recover.top.gds LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_SRAM_LEFS) $(PARTITION_LEF)" CELL_GDS="$(CLUSTER_CELL_GDS)" \
	ALLOW_EMPTY='fake.*|mps_partition' \
		$(call CLUSTER_GDS_RUN,flow/common/stream.py,$(CLUSTER)/recover.gds.log) \
		|| { tail -20 $(CLUSTER)/recover.gds.log; exit 1; }
	@TOP=mps_cluster TOP_GDS=$(CLUSTER)/recover.top.gds BLOCK_GDS=$(PARTITION)/recover.gds GDS=$(CLUSTER)/recover.merged.gds \
		$(call CLUSTER_GDS_RUN,flow/cluster/merge_blocks.py,$(CLUSTER)/recover.merge.log) \
		|| { tail -20 $(CLUSTER)/recover.merge.log; exit 1; }
	@mv $(CLUSTER)/recover.merged.gds $@

recover-cluster: THREADS := $(CLUSTER_BACKEND_THREADS)
recover-cluster: $(CLUSTER)/recover.gds $(CLUSTER)/recover.png $(CLUSTER_BUMP_MAP)

# sign-off of the recovered layouts at both grades; SIGNOFF_FLAGS=--record
# writes the runs' figures to runs/signoff.csv
SIGNOFF_RECOVERED_PARTITION := signoff/mps_partition_recovered.toml signoff/mps_partition_recovered_1ghz.toml
SIGNOFF_RECOVERED_CLUSTER := signoff/mps_cluster_recovered.toml signoff/mps_cluster_recovered_1ghz.toml

signoff-partition-recovered: recover-partition
	@scripts/signoff_grades $(SIGNOFF) $(BACKEND_THREADS) '$(SIGNOFF_FLAGS)' $(SIGNOFF_RECOVERED_PARTITION)

signoff-cluster-recovered: recover-cluster
	@for run in mps_partition_recovered mps_partition_recovered_1ghz; do \
		python3 scripts/run_current.py $(BUILD)/signoff/$$run/report.json $(PARTITION)/recover.def \
		|| { echo "signoff-cluster-recovered: make signoff-partition-recovered first"; exit 1; }; \
	done
	@scripts/signoff_grades $(SIGNOFF) $(CLUSTER_BACKEND_THREADS) '$(SIGNOFF_FLAGS)' $(SIGNOFF_RECOVERED_CLUSTER)

# the top's floorplan checks on the recovered layout, spares, revision pairs
# and pins included
.PHONY: check-cluster-recovered
check-cluster-recovered: $(CLUSTER)/recover.odb
	@$(MAKE) --no-print-directory check-cluster CHECK_CLUSTER_LAYOUT=$(CLUSTER)/recover.def

# pictures of the recovered levels with their swapped cells marked; the
# klayout python and the layer properties are set in scripts/spare_checks.mk
.PHONY: swap-pictures

swap_picture = $(PYTHON_KLAYOUT) scripts/swap_picture.py $(1)/recover.gds $(1)/recover.def $(1)/recover.swaps.tsv \
	$(LAYER_PROPERTIES) $(2)

$(PARTITION)/recover_swaps.png: $(PARTITION)/recover.gds $(PARTITION)/recover.def $(PARTITION)/recover.swaps.tsv \
		scripts/swap_picture.py
	@$(call swap_picture,$(PARTITION),$@)

$(CLUSTER)/recover_swaps.png: $(CLUSTER)/recover.gds $(CLUSTER)/recover.def $(CLUSTER)/recover.swaps.tsv scripts/swap_picture.py
	@$(call swap_picture,$(CLUSTER),$@)

swap-pictures: $(PARTITION)/recover_swaps.png $(CLUSTER)/recover_swaps.png

# the recovery's timing against the base layout's sign-off runs at 1.0 GHz,
# endpoint by endpoint, which the margins above take their last term from;
# BASE_RUNS names the folder of those runs
BASE_RUNS ?= $(BUILD)/signoff
OFFSETS := $(BUILD)/recovery_offsets

.PHONY: recovery-offsets
recovery-offsets: $(PARTITION)/final.spef $(CLUSTER)/final.spef $(PARTITION)/boundary.tsv
	@mkdir -p $(OFFSETS)
	@$(partition_backend_env) $(call recovery_env,$(PARTITION)) STAGE=offsets RESULTS=$(OFFSETS) INPUT=$(PARTITION)/final.odb \
	SRAM_CELLS='$(PARTITION_SRAMS:%=*/%)' ENDPOINTS=$(OFFSETS)/mps_partition.tsv \
		$(call BACKEND_RUN,flow/common/recover.tcl,$(OFFSETS)/mps_partition.log) > /dev/null \
		|| { tail -20 $(OFFSETS)/mps_partition.log; exit 1; }
	@$(cluster_backend_env) $(call recovery_env,$(CLUSTER)) STAGE=offsets RESULTS=$(OFFSETS) INPUT=$(CLUSTER)/final.odb \
	SRAM_CELLS='$(CLUSTER_SRAMS:%=*/%)' ENDPOINTS=$(OFFSETS)/mps_cluster.tsv \
		$(call CLUSTER_BACKEND_RUN,flow/common/recover.tcl,$(OFFSETS)/mps_cluster.log) > /dev/null \
		|| { tail -20 $(OFFSETS)/mps_cluster.log; exit 1; }
	python3 scripts/margin_offsets.py $(OFFSETS)/mps_partition.tsv $(BASE_RUNS)/mps_partition_1ghz
	python3 scripts/margin_offsets.py $(OFFSETS)/mps_cluster.tsv $(BASE_RUNS)/mps_cluster_1ghz
	python3 scripts/margin_offsets.py $(PARTITION)/boundary.pins.tsv $(BASE_RUNS)/mps_cluster_1ghz --pins --window 300

# each rail's static drop no higher than release 3.0's at each level and
# grade, from the runs' own reports; the bounds hold for the recovery of
# release 3.0 (releases 3.1 to 4.0, commit 294fd0e), and no later step
# depends on them
RECOVERY_RAILS_mps_partition_recovered := VDD=0.42557 VSS=0.415
RECOVERY_RAILS_mps_partition_recovered_1ghz := VDD=0.50071 VSS=0.48814
RECOVERY_RAILS_mps_cluster_recovered := VDD=0.83257 VSS=0.85786
RECOVERY_RAILS_mps_cluster_recovered_1ghz := VDD=0.98043 VSS=1.0101

.PHONY: ir-rails
RECOVERED_RUNS := mps_partition_recovered mps_partition_recovered_1ghz mps_cluster_recovered mps_cluster_recovered_1ghz

ir-rails:
	@status=0; \
	$(foreach run,$(RECOVERED_RUNS),python3 scripts/ir_rails.py $(BUILD)/signoff/$(run) $(RECOVERY_RAILS_$(run)) || status=1;) \
	exit $$status

# the base layout against the recovery's at each level, cell by cell and
# layer by layer, where only the flavours of placed cells may change
.PHONY: mask-layers
mask-layers: $(PARTITION)/final.gds $(PARTITION)/recover.gds $(PARTITION)/recover.swaps.tsv \
		$(CLUSTER)/final.gds $(CLUSTER)/recover.gds $(CLUSTER)/recover.swaps.tsv scripts/gds_compare.py
	@$(PYTHON_KLAYOUT) scripts/gds_compare.py $(PARTITION)/final.gds $(PARTITION)/recover.gds \
		--swaps $(PARTITION)/recover.swaps.tsv
	@$(PYTHON_KLAYOUT) scripts/gds_compare.py $(CLUSTER)/final.gds $(CLUSTER)/recover.gds \
		--swaps $(CLUSTER)/recover.swaps.tsv --swaps mps_partition=$(PARTITION)/recover.swaps.tsv
