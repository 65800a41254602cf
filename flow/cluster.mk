# read ahead of the main rules, so the folders are named here as well
BUILD ?= build
VIEWS ?= $(BUILD)/views
PARTITION ?= $(BUILD)/mps_partition
CLUSTER ?= $(BUILD)/mps_cluster

.PHONY: views-partition-placed synth-cluster place-cluster bumps-cluster early-cluster image-cluster check-cluster clean-cluster \
	cts-cluster route-cluster final-cluster gds-cluster signoff-cluster

# partition views

PARTITION_VIEWS ?= $(PARTITION)/views
PARTITION_LEF := $(PARTITION_VIEWS)/mps_partition.lef

# until the partition is routed, the top reads views of its placed design
# with estimated wires; the back end points PARTITION_VIEWS_BUILT at its own
# target once it writes them from the routed layout
PARTITION_VIEWS_BUILT ?= $(PARTITION_VIEWS)/placed.done

placed_view_libs_slow = $(SLOW_LIBS)
placed_view_libs_typical = $(subst _SS_,_TT_,$(SLOW_LIBS))
placed_view_libs_fast = $(subst _SS_,_FF_,$(SLOW_LIBS))

$(PARTITION_VIEWS)/placed.key: $(PARTITION)/place.odb FORCE
	@STAMP_TEXT='$(value CLUSTER_PNR_RUN) $(SLOW_LIBS)' \
		$(STAMP) $@ $(PARTITION)/place.odb flow/cluster/partition_lef.tcl flow/cluster/partition_liberty.tcl \
		$(PARTITION_SDC) $(PARTITION_SRAM_LIBS)

# one corner a session, or every view takes the slow clock-to-output
define placed_view
	@echo "timing model: $(PARTITION_VIEWS)/mps_partition_$(1).lib"
	@INPUT=$(PARTITION)/place.odb VIEW=$(PARTITION_VIEWS)/mps_partition_$(1).lib LIBRARY=mps_partition_$(1) \
	THREADS=$(CLUSTER_THREADS) CORNER_LIBS="$(placed_view_libs_$(1)) $(PARTITION_SRAM_LIBS)" \
	FUNC_SDC=$(PARTITION_FUNC_SDC) \
		$(call CLUSTER_PNR_RUN,flow/cluster/partition_liberty.tcl,$(PARTITION_VIEWS)/placed.$(1).log) > /dev/null \
		|| { tail -20 $(PARTITION_VIEWS)/placed.$(1).log; exit 1; }
endef

$(PARTITION_VIEWS)/placed.done: $(PARTITION_VIEWS)/placed.key
	@echo "abstract: $(PARTITION_LEF)"
	@INPUT=$(PARTITION)/place.odb VIEW=$(PARTITION_LEF) THREADS=$(CLUSTER_THREADS) \
		$(call CLUSTER_PNR_RUN,flow/cluster/partition_lef.tcl,$(PARTITION_VIEWS)/placed.lef.log) > /dev/null \
		|| { tail -20 $(PARTITION_VIEWS)/placed.lef.log; exit 1; }
	$(call placed_view,slow)
	$(call placed_view,typical)
	$(call placed_view,fast)
	@touch $@

views-partition-placed: $(PARTITION_VIEWS)/placed.done

# top

CLUSTER_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/cluster/*.sv))
CLUSTER_SRAM_LIBS := $(CLUSTER_SRAMS:%=$(VIEWS)/%.lib)
CLUSTER_SRAM_LEFS := $(CLUSTER_SRAMS:%=$(LEF_DIR)/%.lef)
CLUSTER_SDC := $(CLUSTER_FUNC_SDC) constraints/mps_cluster_shift.sdc constraints/mps_cluster_clock.sdc
CLUSTER_FLOW := flow/common/setup.tcl flow/common/report.tcl $(PNR_HOOKS)
CLUSTER_PIN_LIST := flow/cluster/pins$(PRODUCT).tsv

# the partitions are black boxes with their slow view, read last because
# the first library sets the units
CLUSTER_LIBS = $(SLOW_LIBS) $(CLUSTER_SRAM_LIBS) $(PARTITION_VIEWS)/mps_partition_slow.lib

# package bumps over the cluster, VDD and VSS in a checkerboard
BUMP_PITCH := 50
BUMP_SIZE := 25

cluster_env = DESIGN=mps_cluster RESULTS=$(CLUSTER) THREADS=$(CLUSTER_THREADS) \
	SLOW_LIBS="$(CLUSTER_LIBS)" \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_SRAM_LEFS) $(PARTITION_LEF)" \
	FUNC_SDC=$(CLUSTER_FUNC_SDC) \
	SIGNAL_LAYERS=M2-M7 PNR_HOOKS=$(PNR_HOOKS) BUMP_PITCH=$(BUMP_PITCH) BUMP_SIZE=$(BUMP_SIZE) \
	PIN_LIST=$(CLUSTER_PIN_LIST)

$(CLUSTER)/synth.key: $(CLUSTER_SRAM_LIBS) $(PARTITION_VIEWS_BUILT) FORCE
	@STAMP_TEXT='$(value SYNTH_RUN) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(SLOW_LIBS) $(RTL_DEFINES)' \
		$(STAMP) $@ $(CLUSTER_RTL) $(SYNTH_SCRIPT) $(CLUSTER_SDC) $(CLUSTER_SRAM_LIBS) \
		$(PARTITION_VIEWS)/mps_partition_slow.lib

$(CLUSTER)/synth.v: $(CLUSTER)/synth.key
	@echo "synthesis: mps_cluster"
	@DESIGN=mps_cluster RESULTS=$(CLUSTER) THREADS=$(CLUSTER_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(CLUSTER_LIBS)" RTL_FILES="$(CLUSTER_RTL)" RTL_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(CLUSTER_FUNC_SDC) \
		$(call SYNTH_RUN,$(CLUSTER)) > $(CLUSTER)/synth.log 2>&1 \
		|| { tail -20 $(CLUSTER)/synth.log; exit 1; }
	@grep -h -A5 '^cells ' $(CLUSTER)/synth.log

# each layout stage reruns when the content of its inputs changes
define cluster_stage
$(CLUSTER)/$(1).key: $(CLUSTER)/$(2) FORCE
	@STAMP_TEXT='$$(value CLUSTER_PNR_RUN) $(PNR_DONT_USE_CELLS) $(SLOW_LIBS) $(CELL_LEFS) $(BUMP_PITCH) $(BUMP_SIZE)' \
		$$(STAMP) $$@ $(CLUSTER)/$(2) flow/cluster/$(1).tcl $(CLUSTER_FLOW) $(CLUSTER_SDC) \
		$$(CLUSTER_SRAM_LIBS) $$(CLUSTER_SRAM_LEFS) $$(PARTITION_LEF) $$(PARTITION_VIEWS)/mps_partition_slow.lib $(3)

$(CLUSTER)/$(1).odb: $(CLUSTER)/$(1).key
	@echo "layout: mps_cluster $(1)"
	@$$(cluster_env) STAGE=$(1) INPUT=$(CLUSTER)/$(2) \
		$$(call CLUSTER_PNR_RUN,flow/cluster/$(1).tcl,$(CLUSTER)/$(1).log) > /dev/null \
		|| { tail -20 $(CLUSTER)/$(1).log; exit 1; }
endef

$(eval $(call cluster_stage,floorplan,synth.v,flow/common/ties.tcl flow/common/pins.tcl $(CLUSTER_PIN_LIST)))
$(eval $(call cluster_stage,grid,floorplan.odb,))
$(eval $(call cluster_stage,scan,grid.odb,flow/common/scan_swap.tcl))
$(eval $(call cluster_stage,place,scan.odb,flow/common/scan_stitch.tcl flow/common/spares.tcl flow/cluster/scan_chains.tcl))

# a new outline's pin list: the floorplan places the pins by its own rule
# in a folder of its own, and the list is written from that layout
CLUSTER_PIN_PLAN := $(CLUSTER)_pin_plan

.PHONY: pin-list-cluster
pin-list-cluster: $(CLUSTER)/synth.v flow/cluster/floorplan.tcl flow/cluster/pin_plan.tcl
	@mkdir -p $(CLUSTER_PIN_PLAN)
	@$(cluster_env) PIN_LIST= RESULTS=$(CLUSTER_PIN_PLAN) STAGE=floorplan INPUT=$(CLUSTER)/synth.v \
		$(call CLUSTER_PNR_RUN,flow/cluster/floorplan.tcl,$(CLUSTER_PIN_PLAN)/floorplan.log) > /dev/null \
		|| { tail -20 $(CLUSTER_PIN_PLAN)/floorplan.log; exit 1; }
	python3 scripts/pin_list.py write $(CLUSTER_PIN_PLAN)/floorplan.def $(CLUSTER_PIN_LIST) \
		--source "the floorplan of mps_cluster$(PRODUCT) with pins by the floorplan's rule"

synth-cluster: $(CLUSTER)/synth.v

place-cluster: $(CLUSTER)/place.odb

# back end: setup at the slow corner, hold at the slow and the fast one,
# each corner with the partition's view of its own; hold in shift is
# repaired in a stage of its own between the tree and the route

CLUSTER_BACKEND_SDC := $(CLUSTER_FUNC_SDC) constraints/mps_cluster_shift.sdc constraints/mps_cluster_clock.sdc
CLUSTER_BACKEND_FLOW := flow/common/corners.tcl flow/common/straps.tcl flow/common/scan_order.tcl flow/cluster/clock_tree.tcl flow/cluster/report.tcl $(CLUSTER_BACKEND_HOOKS)
CLUSTER_PARTITION_VIEWS = $(PARTITION_LEF) $(PARTITION_VIEWS)/mps_partition_slow.lib $(PARTITION_VIEWS)/mps_partition_fast.lib

cluster_backend_env = $(cluster_env) THREADS=$(CLUSTER_BACKEND_THREADS) PNR_HOOKS=$(CLUSTER_BACKEND_HOOKS) \
	CORNERS="slow fast" LIBS_slow="$(SLOW_LIBS) $(PARTITION_VIEWS)/mps_partition_slow.lib" \
	LIBS_fast="$(subst _SS_,_FF_,$(SLOW_LIBS)) $(PARTITION_VIEWS)/mps_partition_fast.lib" \
	MACRO_LIBS="$(CLUSTER_SRAM_LIBS)"

define cluster_backend_stage
$(CLUSTER)/$(1).key: $(CLUSTER)/$(2) FORCE
	@STAMP_TEXT='$$(value CLUSTER_BACKEND_RUN) $$(PNR_DONT_USE_CELLS) $$(SLOW_LIBS) $$(CELL_LEFS)' \
		$$(STAMP) $$@ $(CLUSTER)/$(2) flow/cluster/$(1).tcl $$(CLUSTER_BACKEND_FLOW) $$(CLUSTER_BACKEND_SDC) \
		$$(CLUSTER_SRAM_LIBS) $$(CLUSTER_SRAM_LEFS) $$(CLUSTER_PARTITION_VIEWS)

$(CLUSTER)/$(1).odb: $(CLUSTER)/$(1).key
	@echo "layout: mps_cluster $(1)"
	@start=$$$$(date +%s); \
	$$(cluster_backend_env) $(3) STAGE=$(1) INPUT=$(CLUSTER)/$(2) \
		$$(call CLUSTER_BACKEND_RUN,flow/cluster/$(1).tcl,$(CLUSTER)/$(1).log) > /dev/null \
		|| { tail -20 $(CLUSTER)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(CLUSTER)/$(1).time
endef

$(eval $(call cluster_backend_stage,cts,place.odb))
$(eval $(call cluster_backend_stage,shift_hold,cts.odb,FUNC_SDC=constraints/mps_cluster_shift.sdc))
$(eval $(call cluster_backend_stage,route,shift_hold.odb))
$(eval $(call cluster_backend_stage,final,route.odb))

$(CLUSTER)/final.def $(CLUSTER)/final.v: $(CLUSTER)/final.odb

# layout with the kit's cells, then each partition's own layout in place
# of its abstract; the kit has no layout of the srams, which stay empty
CLUSTER_CELL_GDS = $(VT_TAGS:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)

$(CLUSTER)/final.gds: $(CLUSTER)/final.odb $(PARTITION)/final.gds flow/common/stream.py flow/cluster/merge_blocks.py
	@echo "gds: mps_cluster"
	@DEF=$(CLUSTER)/final.def GDS=$(CLUSTER)/final.top.gds LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_SRAM_LEFS) $(PARTITION_LEF)" CELL_GDS="$(CLUSTER_CELL_GDS)" \
	ALLOW_EMPTY='fake.*|mps_partition' \
		$(call CLUSTER_GDS_RUN,flow/common/stream.py,$(CLUSTER)/final.gds.log) \
		|| { tail -20 $(CLUSTER)/final.gds.log; exit 1; }
	@TOP=mps_cluster TOP_GDS=$(CLUSTER)/final.top.gds BLOCK_GDS=$(PARTITION)/final.gds GDS=$(CLUSTER)/final.merged.gds \
		$(call CLUSTER_GDS_RUN,flow/cluster/merge_blocks.py,$(CLUSTER)/final.merge.log) \
		|| { tail -20 $(CLUSTER)/final.merge.log; exit 1; }
	@mv $(CLUSTER)/final.merged.gds $@
	@cat $(CLUSTER)/final.gds.log $(CLUSTER)/final.merge.log

cts-cluster: $(CLUSTER)/cts.odb

route-cluster: $(CLUSTER)/route.odb

final-cluster: $(CLUSTER)/final.odb $(CLUSTER)/final.gds $(CLUSTER)/final.png

gds-cluster: $(CLUSTER)/final.gds

# the bump map gives sign-off its feed points, a few on the M9 strap under
# each bump
CLUSTER_BUMP_MAP ?= $(CLUSTER)/mps_cluster.bumps.toml

$(CLUSTER_BUMP_MAP): $(CLUSTER)/grid.odb scripts/bump_map.tcl
	@echo "bump map: $@"
	@$(cluster_env) DEF=$(CLUSTER)/grid.def BUMP_MAP=$@ \
		$(call CLUSTER_VIEWER_RUN,scripts/bump_map.tcl,$(CLUSTER)/bumps.log) > /dev/null \
		|| { tail -20 $(CLUSTER)/bumps.log; exit 1; }

bumps-cluster: $(CLUSTER_BUMP_MAP)

# the four-bank layout is signed off at both grades, and the early check
# takes the 1.0 GHz grade, for which it is built; the derivative has the
# 850 MHz grade alone
ifeq ($(BANKS),4)
SIGNOFF_CLUSTER := signoff/mps_cluster_1ghz.toml
SIGNOFF_CLUSTER_GRADES := signoff/mps_cluster.toml signoff/mps_cluster_1ghz.toml
else
SIGNOFF_CLUSTER := signoff/mps_cluster$(PRODUCT).toml
SIGNOFF_CLUSTER_GRADES := $(SIGNOFF_CLUSTER)
endif

SIGNOFF_CLUSTER_THREADS ?= $(SIGNOFF_THREADS)

# the top's check of its levels reads the partition's own sign-off run
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff-cluster: final-cluster $(CLUSTER_BUMP_MAP)
	@for run in $(basename $(notdir $(SIGNOFF_PARTITION_GRADES))); do \
		test -f $(BUILD)/signoff/$$run/report.json \
		|| { echo "signoff-cluster: the partition has no sign-off run $$run; make signoff-partition first"; exit 1; }; \
	done
	@scripts/signoff_grades $(SIGNOFF) $(SIGNOFF_CLUSTER_THREADS) '$(SIGNOFF_FLAGS)' $(SIGNOFF_CLUSTER_GRADES)

early-cluster: $(CLUSTER)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CLUSTER) -j $(CLUSTER_THREADS) --early $(CLUSTER)/place.def --out $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CLUSTER))).early

image-cluster: $(CLUSTER)/place.png

$(CLUSTER)/%.png: $(CLUSTER)/%.odb flow/cluster/image.tcl
	@echo "picture: $@"
	@$(cluster_env) DEF=$(CLUSTER)/$*.def IMAGE=$@ \
		$(call CLUSTER_VIEWER_RUN,flow/cluster/image.tcl,$(CLUSTER)/$*.image.log) > /dev/null

# the placed layout by default; CHECK_CLUSTER_LAYOUT names a final DEF to
# check the spares and revision pairs there too. The pins are held to the
# committed list, and CHECK_CLUSTER_PIN_LIST can name another to see the
# check fail
CHECK_CLUSTER_LAYOUT ?= $(CLUSTER)/place.def
CHECK_CLUSTER_PIN_LIST ?= $(CLUSTER_PIN_LIST)

check-cluster: $(CLUSTER)/place.odb $(CLUSTER_BUMP_MAP) scripts/check_cluster.tcl scripts/cell_report.py \
	scripts/pin_list.py $(CHECK_CLUSTER_PIN_LIST)
	python3 scripts/cell_report.py $(CLUSTER)/synth.v
	python3 scripts/cell_report.py $(CHECK_CLUSTER_LAYOUT)
	@$(cluster_env) DEF=$(CHECK_CLUSTER_LAYOUT) \
		$(call CLUSTER_VIEWER_RUN,scripts/check_cluster.tcl,$(CLUSTER)/check.log) | grep -v '^\[INFO'
	@python3 scripts/pin_list.py check $(CHECK_CLUSTER_LAYOUT) $(CHECK_CLUSTER_PIN_LIST)

clean-cluster:
	rm -rf $(CLUSTER)

# worst setup path of each group of the plan at a stage, with wires
# estimated from the placement (PATH_GROUPS_STAGE=place, cts or route)
PATH_GROUPS_STAGE ?= cts

.PHONY: path-groups-cluster
path-groups-cluster: $(CLUSTER)/$(PATH_GROUPS_STAGE).odb flow/common/path_groups.tcl
	@$(cluster_backend_env) STAGE=$(PATH_GROUPS_STAGE).groups INPUT=$< REPORT=$(CLUSTER)/$(PATH_GROUPS_STAGE).groups.tsv \
		$(call CLUSTER_BACKEND_RUN,flow/common/path_groups.tcl,$(CLUSTER)/$(PATH_GROUPS_STAGE).groups.log) \
		| grep -E ' ps |^path groups|Error' || { tail -5 $(CLUSTER)/$(PATH_GROUPS_STAGE).groups.log; exit 1; }
