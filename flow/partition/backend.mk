PARTITION ?= build/mps_partition
PARTITION_VIEWS := $(PARTITION)/views

.PHONY: cts-partition route-partition final-partition gds-partition views-partition signoff-partition

FAST_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_CELL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
CELL_GDS = $(VT_TAGS:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)

BACKEND_SDC := $(PARTITION_FUNC_SDC) constraints/mps_partition_clock.sdc
BACKEND_FLOW := flow/common/corners.tcl flow/common/straps.tcl flow/common/scan_order.tcl flow/common/report.tcl $(BACKEND_HOOKS)

# setup at the slow corner, hold at the slow and the fast one
partition_backend_env = $(partition_env) THREADS=$(BACKEND_THREADS) PNR_HOOKS=$(BACKEND_HOOKS) \
	CORNERS="slow fast" LIBS_slow="$(SLOW_LIBS)" LIBS_fast="$(FAST_CELL_LIBS)" \
	MACRO_LIBS="$(PARTITION_SRAM_LIBS)"

define backend_stage
$(PARTITION)/$(1).key: $(PARTITION)/$(2) FORCE
	@STAMP_TEXT='$$(value BACKEND_RUN) $$(PNR_DONT_USE_CELLS) $$(SLOW_LIBS) $$(CELL_LEFS)' \
		$$(STAMP) $$@ $(PARTITION)/$(2) flow/partition/$(1).tcl $(BACKEND_FLOW) $(BACKEND_SDC) \
		$$(PARTITION_SRAM_LIBS) $$(PARTITION_SRAM_LEFS)

$(PARTITION)/$(1).odb: $(PARTITION)/$(1).key
	@echo "layout: mps_partition $(1)"
	@start=$$$$(date +%s); \
	$$(partition_backend_env) STAGE=$(1) INPUT=$(PARTITION)/$(2) \
		$$(call BACKEND_RUN,flow/partition/$(1).tcl,$(PARTITION)/$(1).log) > /dev/null \
		|| { tail -20 $(PARTITION)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(PARTITION)/$(1).time
endef

$(eval $(call backend_stage,cts,place.odb))
$(eval $(call backend_stage,route,cts.odb))
$(eval $(call backend_stage,final,route.odb))

$(PARTITION)/final.def $(PARTITION)/final.v: $(PARTITION)/final.odb

# layout with the kit's cells; the fake srams have no layout
$(PARTITION)/final.gds: $(PARTITION)/final.odb flow/common/stream.py
	@echo "gds: mps_partition"
	@DEF=$(PARTITION)/final.def GDS=$@ LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(PARTITION_SRAM_LEFS)" CELL_GDS="$(CELL_GDS)" ALLOW_EMPTY='fake.*' \
		$(call GDS_RUN,flow/common/stream.py,$(PARTITION)/final.gds.log) \
		|| { tail -20 $(PARTITION)/final.gds.log; exit 1; }

# views for the top, each corner in a session of its own; the clock port
# gets no driving cell, which the model would count into every arc
PARTITION_VIEWS_BUILT := $(PARTITION_VIEWS)/final.done

$(PARTITION_VIEWS)/func.sdc: $(BACKEND_SDC)
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' constraints/mps_partition_clock.sdc > $(@D)/clock.sdc
	sed -e 's|constraints/mps_partition_clock.sdc|$(@D)/clock.sdc|' $(PARTITION_FUNC_SDC) > $@

LIBS_slow = $(SLOW_LIBS)
LIBS_typical = $(TYPICAL_CELL_LIBS)
LIBS_fast = $(FAST_CELL_LIBS)

partition_view_env = $(partition_env) THREADS=$(BACKEND_THREADS) PNR_HOOKS=$(BACKEND_HOOKS) \
	MACRO_LIBS="$(PARTITION_SRAM_LIBS)" FUNC_SDC=$(PARTITION_VIEWS)/func.sdc \
	STAGE=views INPUT=$(PARTITION)/final.odb

$(PARTITION_VIEWS)/mps_partition_%.lib: $(PARTITION)/final.odb $(PARTITION_VIEWS)/func.sdc flow/partition/views.tcl $(BACKEND_FLOW)
	@echo "view: mps_partition $*"
	@$(partition_view_env) CORNERS=$* LIBS_$*="$(LIBS_$*)" TIMING_VIEW=$@ \
		$(call BACKEND_RUN,flow/partition/views.tcl,$(PARTITION_VIEWS)/$*.log) > /dev/null \
		|| { tail -20 $(PARTITION_VIEWS)/$*.log; exit 1; }

$(PARTITION_VIEWS)/mps_partition.lef: $(PARTITION)/final.odb $(PARTITION_VIEWS)/func.sdc flow/partition/views.tcl $(BACKEND_FLOW)
	@echo "view: mps_partition abstract"
	@$(partition_view_env) CORNERS=slow LIBS_slow="$(SLOW_LIBS)" ABSTRACT=$@ \
		$(call BACKEND_RUN,flow/partition/views.tcl,$(PARTITION_VIEWS)/abstract.log) > /dev/null \
		|| { tail -20 $(PARTITION_VIEWS)/abstract.log; exit 1; }

$(PARTITION_VIEWS_BUILT): $(PARTITION_VIEWS)/mps_partition.lef \
	$(foreach corner,slow typical fast,$(PARTITION_VIEWS)/mps_partition_$(corner).lib)
	@touch $@

# the stages before the clock tree, and the picture, take the same share
# of the machine when they run on the way
cts-partition route-partition final-partition gds-partition views-partition signoff-partition: \
	THREADS := $(BACKEND_THREADS)

cts-partition: $(PARTITION)/cts.odb

route-partition: $(PARTITION)/route.odb

final-partition: $(PARTITION)/final.odb $(PARTITION)/final.gds $(PARTITION)/final.png

gds-partition: $(PARTITION)/final.gds

views-partition: $(PARTITION_VIEWS_BUILT)

# the one layout at both grades, side by side; SIGNOFF_FLAGS=--record
# writes the runs' figures to runs/signoff.csv
SIGNOFF_THREADS ?= $(BACKEND_THREADS)

signoff-partition: final-partition
	@scripts/signoff_grades $(SIGNOFF) $(SIGNOFF_THREADS) '$(SIGNOFF_FLAGS)' $(SIGNOFF_PARTITION_GRADES)

# worst setup path of each group of the plan at a stage, with wires
# estimated from the placement (PATH_GROUPS_STAGE=place, cts or route)
PATH_GROUPS_STAGE ?= cts

.PHONY: path-groups-partition
path-groups-partition: $(PARTITION)/$(PATH_GROUPS_STAGE).odb flow/common/path_groups.tcl
	@$(partition_backend_env) STAGE=$(PATH_GROUPS_STAGE).groups INPUT=$< REPORT=$(PARTITION)/$(PATH_GROUPS_STAGE).groups.tsv \
		$(call BACKEND_RUN,flow/common/path_groups.tcl,$(PARTITION)/$(PATH_GROUPS_STAGE).groups.log) \
		| grep -E ' ps |^path groups|Error' || { tail -5 $(PARTITION)/$(PATH_GROUPS_STAGE).groups.log; exit 1; }
