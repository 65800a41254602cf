# the including makefile keeps its own default goal
checks_default_goal := $(.DEFAULT_GOAL)

# one layout is signed off at two grades, 850 MHz and 1.0 GHz; the checks
# that depend on the period read the grade's sign-off runs, constraints and
# bench, and write to a folder of the grade's own
CHECK_GRADE ?= 850
ifeq ($(CHECK_GRADE),850)
GRADE_SUFFIX :=
PERIOD_NS := 1.1765
else ifeq ($(CHECK_GRADE),1ghz)
GRADE_SUFFIX := _1ghz
PERIOD_NS := 1.0
else
$(error CHECK_GRADE is 850 or 1ghz, not $(CHECK_GRADE))
endif

# the released layouts are release 3.1's recovered ones, whose checks go to
# a folder of their own; RUN_TAG= (empty) reads the base layouts' runs. The
# eight-bank derivative is signed off at 850 MHz alone, and its checks read
# its own runs and go to build/checks_8bank
ifeq ($(BANKS),8)
ifneq ($(CHECK_GRADE),850)
$(error the eight-bank derivative has the 850 MHz grade alone)
endif
RUN_TAG ?= $(PRODUCT)
else
RUN_TAG ?= _recovered
endif
CHECKS := build/checks$(RUN_TAG)$(GRADE_SUFFIX)

# the layout that the runs come from: the recovered one of release 3.1, or
# the route's own for release 3.0 and for the derivative
CHECK_LAYOUT := $(if $(and $(RUN_TAG),$(filter 4,$(BANKS))),recover,final)

# the derivative's core tiles are built to its partition pitch, which the
# top's floorplan check holds the layout to
ifeq ($(BANKS),8)
check-cluster: export CHECK_PARTITION_PITCH := 121.968
endif

.PHONY: checks checks-1ghz flat-timing clock-tree cell-share ir-drop check-models clock-gating pin-map grid-summary \
	stage-cells

CHECKS_BY_GRADE := flat-timing clock-tree ir-drop bench-figures mute-timing saturated-latency

# every check at 850 MHz, then those that depend on the period at 1.0 GHz;
# the derivative's checks take in the spare chain faults as well
checks: $(CHECKS_BY_GRADE) scan-shift unknown-outputs cell-share clock-gating $(if $(filter 8,$(BANKS)),spare-chain-faults)

checks-1ghz:
	@$(MAKE) --no-print-directory CHECK_GRADE=1ghz $(CHECKS_BY_GRADE)

# both grades side by side, each in a folder of its own and with half the
# machine
CHECKS_BOTH_THREADS := 7

.PHONY: checks-both
checks-both:
	@mkdir -p build
	@$(MAKE) --no-print-directory THREADS=$(CHECKS_BOTH_THREADS) checks > build/checks$(RUN_TAG).log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory THREADS=$(CHECKS_BOTH_THREADS) checks-1ghz > build/checks$(RUN_TAG)_1ghz.log 2>&1; status=$$?; \
	wait $$first || status=1; \
	echo "== checks at 850 MHz"; cat build/checks$(RUN_TAG).log; echo "== checks at 1.0 GHz"; cat build/checks$(RUN_TAG)_1ghz.log; \
	exit $$status

# final layouts, as the sign-off run of each level writes them; a placed
# layout can stand in with CHECK_STAGE=placed and these paths overridden
CHECK_STAGE := final
CHECK_PARTITION_RUN := build/signoff/mps_partition$(RUN_TAG)$(GRADE_SUFFIX)
CHECK_CLUSTER_RUN := build/signoff/mps_cluster$(RUN_TAG)$(GRADE_SUFFIX)
CHECK_PARTITION_NETLIST := $(CHECK_PARTITION_RUN)/layout/final.v
CHECK_CLUSTER_NETLIST := $(CHECK_CLUSTER_RUN)/layout/final.v
CHECK_PARTITION_DEF := $(CHECK_PARTITION_RUN)/layout/final.def
CHECK_CLUSTER_DEF := $(CHECK_CLUSTER_RUN)/layout/final.def
CHECK_PARTITION_SPEF_slow := $(CHECK_PARTITION_RUN)/parasitics/SS.spef
CHECK_PARTITION_SPEF_fast := $(CHECK_PARTITION_RUN)/parasitics/FF.spef
CHECK_PARTITION_SPEF_typical := $(CHECK_PARTITION_RUN)/parasitics/TT.spef
CHECK_CLUSTER_SPEF_slow := $(CHECK_CLUSTER_RUN)/parasitics/SS.spef
CHECK_CLUSTER_SPEF_fast := $(CHECK_CLUSTER_RUN)/parasitics/FF.spef
CHECK_CLUSTER_SPEF_typical := $(CHECK_CLUSTER_RUN)/parasitics/TT.spef

# each mode's constraints at the grade; shift is the same at both
check_sdc = constraints/$(1)_$(2)$(if $(filter func,$(2)),$(GRADE_SUFFIX)).sdc

# the design and sign-off configuration that the runs above come from
CHECK_PARTITION_DESIGN := designs/mps_partition$(PRODUCT)$(GRADE_SUFFIX).json
CHECK_CLUSTER_DESIGN := designs/mps_cluster$(PRODUCT)$(GRADE_SUFFIX).json
CHECK_PARTITION_CONFIG := signoff/mps_partition$(RUN_TAG)$(GRADE_SUFFIX).toml
CHECK_CLUSTER_CONFIG := signoff/mps_cluster$(RUN_TAG)$(GRADE_SUFFIX).toml

# every threshold voltage that the budget allows, so that no cell of a
# layout is left without a view
CHECK_SRAM_VIEWS := $(PARTITION_SRAMS:%=build/views/%.lib) $(CLUSTER_SRAMS:%=build/views/%.lib)
CHECK_LIBS_slow := $(sort $(foreach lib,$(SLOW_LIBS),$(lib) $(subst _RVT_,_SLVT_,$(lib)))) $(CHECK_SRAM_VIEWS)
CHECK_LIBS_fast := $(subst _SS_,_FF_,$(CHECK_LIBS_slow))
CHECK_LIBS_typical := $(subst _SS_,_TT_,$(CHECK_LIBS_slow))
CHECK_LEFS := $(sort $(CELL_LEFS) $(subst _R_1x,_SL_1x,$(CELL_LEFS))) \
	$(PARTITION_SRAMS:%=$(LEF_DIR)/%.lef) $(CLUSTER_SRAMS:%=$(LEF_DIR)/%.lef)

CHECK_TIMER = sta -no_init -no_splash -threads $(THREADS) -exit
CHECK_CORNERS := slow fast
CHECK_MODES := func shift

# flat timing of the cluster, every partition copy read with the partition's
# parasitics. MIN_SETUP_PS held the recovery of release 3.0 to its +25.0 ps
# at 1.0 GHz (releases 3.1 to 4.0, commit 294fd0e); the recovery keeps its
# base's worst slack in its own timing, and no slack may be negative
CHECK_FLAT_FLOOR_func_slow :=

define flat_timing_run
$(CHECKS)/flat_timing/$(1)_$(2).summary: $(CHECK_PARTITION_NETLIST) $(CHECK_CLUSTER_NETLIST) \
		$(CHECK_PARTITION_SPEF_$(2)) $(CHECK_CLUSTER_SPEF_$(2)) $(CHECK_SRAM_VIEWS) \
		$(call check_sdc,mps_cluster,$(1)) constraints/mps_cluster_clock.sdc \
		scripts/flat_timing.tcl scripts/read_levels.tcl
	@mkdir -p $$(@D)
	@echo "flat timing: $(1) at $(2)"
	@MODE=$(1) CORNER=$(2) STAGE=$(CHECK_STAGE) REPORT=$$(basename $$@) \
	TOP=mps_cluster PARTITION=mps_partition PARTITION_COPIES=4 \
	LIBS="$(CHECK_LIBS_$(2))" NETLISTS="$(CHECK_PARTITION_NETLIST) $(CHECK_CLUSTER_NETLIST)" \
	TOP_SPEF=$(CHECK_CLUSTER_SPEF_$(2)) PARTITION_SPEF=$(CHECK_PARTITION_SPEF_$(2)) \
	PARTITION_SRAMS='$(PARTITION_SRAMS:%=*/%)' SDC=$(call check_sdc,mps_cluster,$(1)) \
	MIN_SETUP_PS=$(CHECK_FLAT_FLOOR_$(1)_$(2)) \
		$(CHECK_TIMER) scripts/flat_timing.tcl > $$(basename $$@).log 2>&1 \
		|| { tail -3 $$(basename $$@).log; exit 1; }
endef

$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_timing_run,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(CHECK_MODES),$(CHECK_CORNERS:%=$(CHECKS)/flat_timing/$(mode)_%.summary))
	@cat $^

# clock trees of each level: the partition alone, and the top with every
# partition copy read flat, in each mode at each corner. Besides skew and
# insertion, every register on a port path must stand within 45 ps of the
# mean arrival, inside the 5% of the 1.0 GHz period that the port skew
# allows, and the clock pins' slew is reported at every corner. The srams'
# clock pins, which sign-off's clocks check leaves out, are held to 60 ps
# at the typical corner

CHECK_PARTITION_MAX_SKEW_PS := 40
CHECK_PARTITION_MAX_INSERTION_PS := 350
CHECK_CLUSTER_MAX_SKEW_PS := 60
CHECK_CLUSTER_MAX_INSERTION_PS := 650
CHECK_MAX_PORT_OFFSET_PS := 45
CHECK_MAX_SRAM_CLOCK_SLEW_PS := 60

define clock_tree_run
$(CHECKS)/clock_tree/mps_partition_$(1)_$(2).rpt: $(CHECK_PARTITION_NETLIST) $(CHECK_PARTITION_SPEF_$(2)) \
		$(CHECK_SRAM_VIEWS) $(call check_sdc,mps_partition,$(1)) constraints/mps_partition_clock.sdc \
		scripts/clock_tree.tcl scripts/read_levels.tcl
	@mkdir -p $$(@D)
	@LEVEL=mps_partition MODE=$(1) CORNER=$(2) STAGE=$(CHECK_STAGE) REPORT=$$@ \
	TOP=mps_partition PARTITION=mps_partition PARTITION_COPIES=0 \
	LIBS="$(CHECK_LIBS_$(2))" NETLISTS=$(CHECK_PARTITION_NETLIST) TOP_SPEF=$(CHECK_PARTITION_SPEF_$(2)) \
	SDC=$(call check_sdc,mps_partition,$(1)) \
	MAX_SKEW_PS=$(CHECK_PARTITION_MAX_SKEW_PS) MAX_INSERTION_PS=$(CHECK_PARTITION_MAX_INSERTION_PS) \
	MAX_PORT_OFFSET_PS=$(CHECK_MAX_PORT_OFFSET_PS) MAX_SRAM_CLOCK_SLEW_PS=$(if $(filter typical,$(2)),$(CHECK_MAX_SRAM_CLOCK_SLEW_PS)) \
		$(CHECK_TIMER) scripts/clock_tree.tcl > $$(@:.rpt=.log) 2>&1 \
		|| { grep -A20 '^clock ' $$(@:.rpt=.log); exit 1; }

$(CHECKS)/clock_tree/mps_cluster_$(1)_$(2).rpt: $(CHECK_PARTITION_NETLIST) $(CHECK_CLUSTER_NETLIST) \
		$(CHECK_PARTITION_SPEF_$(2)) $(CHECK_CLUSTER_SPEF_$(2)) $(CHECK_SRAM_VIEWS) \
		$(call check_sdc,mps_cluster,$(1)) constraints/mps_cluster_clock.sdc \
		scripts/clock_tree.tcl scripts/read_levels.tcl
	@mkdir -p $$(@D)
	@LEVEL=mps_cluster MODE=$(1) CORNER=$(2) STAGE=$(CHECK_STAGE) REPORT=$$@ \
	TOP=mps_cluster PARTITION=mps_partition PARTITION_COPIES=4 \
	LIBS="$(CHECK_LIBS_$(2))" NETLISTS="$(CHECK_PARTITION_NETLIST) $(CHECK_CLUSTER_NETLIST)" \
	TOP_SPEF=$(CHECK_CLUSTER_SPEF_$(2)) PARTITION_SPEF=$(CHECK_PARTITION_SPEF_$(2)) \
	PARTITION_SRAMS='$(PARTITION_SRAMS:%=*/%)' SDC=$(call check_sdc,mps_cluster,$(1)) \
	MAX_SKEW_PS=$(CHECK_CLUSTER_MAX_SKEW_PS) MAX_INSERTION_PS=$(CHECK_CLUSTER_MAX_INSERTION_PS) \
	MAX_PORT_OFFSET_PS=$(CHECK_MAX_PORT_OFFSET_PS) MAX_SRAM_CLOCK_SLEW_PS=$(if $(filter typical,$(2)),$(CHECK_MAX_SRAM_CLOCK_SLEW_PS)) \
		$(CHECK_TIMER) scripts/clock_tree.tcl > $$(@:.rpt=.log) 2>&1 \
		|| { grep -A20 '^clock ' $$(@:.rpt=.log); exit 1; }
endef

CHECK_CLOCK_CORNERS := slow typical fast

$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CLOCK_CORNERS),$(eval $(call clock_tree_run,$(mode),$(corner)))))

CHECK_CLOCK_TREE_REPORTS = $(foreach level,mps_partition mps_cluster,$(foreach mode,$(CHECK_MODES), \
	$(CHECK_CLOCK_CORNERS:%=$(CHECKS)/clock_tree/$(level)_$(mode)_%.rpt)))

clock-tree: $(CHECK_CLOCK_TREE_REPORTS)
	@cat $^

# utilization and threshold voltages

CHECK_UTILIZATION := 53
CHECK_UTILIZATION_TOLERANCE := 1.5
CHECK_MAX_SLVT := 28

$(CHECKS)/cell_share.txt: $(CHECK_PARTITION_DEF) $(CHECK_CLUSTER_DEF) scripts/cell_share.py
	@mkdir -p $(@D)
	@python3 scripts/cell_share.py --partition $(CHECK_PARTITION_DEF) --top $(CHECK_CLUSTER_DEF) \
		--lef $(CHECK_LEFS) --utilization $(CHECK_UTILIZATION) \
		--tolerance $(CHECK_UTILIZATION_TOLERANCE) --max-slvt $(CHECK_MAX_SLVT) | tee $@

cell-share: $(CHECKS)/cell_share.txt

# static drop at peak power; the workload's run is scaled, since static
# drop follows the current

CHECK_PEAK_SCALE := 1.25
CHECK_MAX_DROP_PCT := 3.0

$(CHECKS)/ir_drop.txt: $(CHECK_PARTITION_RUN)/report.json $(CHECK_CLUSTER_RUN)/report.json scripts/ir_margin.py
	@mkdir -p $(@D)
	@python3 scripts/ir_margin.py --level $(CHECK_PARTITION_CONFIG)=$(CHECK_PARTITION_RUN) \
		$(CHECK_CLUSTER_CONFIG)=$(CHECK_CLUSTER_RUN) \
		--scale $(CHECK_PEAK_SCALE) --limit $(CHECK_MAX_DROP_PCT) | tee $@

ir-drop: $(CHECKS)/ir_drop.txt

# simulation models: the kit's cell models name only the RVT cells, so a
# copy is made for each flavor

CHECK_CELL_MODELS := $(CHECKS)/models/asap7_cells.v
CHECK_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
CHECK_MODELS = $(CHECK_CELL_MODELS) $(sort $(wildcard models/*.v))

$(CHECK_CELL_MODELS): $(CHECK_KIT_MODELS)
	@mkdir -p $(@D)
	@for flavor in L R SL; do \
		for model in $^; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model; done; \
	done > $@

check-models: $(CHECK_CELL_MODELS) $(CHECK_SRAM_VIEWS)

# outputs that must be known once reset ends
CHECK_PARTITION_CONTROLS := evt_valid cfg_resp_valid mbist_done mbist_fail
CHECK_CLUSTER_CONTROLS := evt_valid spill_valid spill_link_reset axi_awready axi_wready axi_bvalid \
	axi_arready axi_rvalid mbist_done mbist_fail

# clock gates on the final netlists: the registers behind them, and each
# gate's enable opening and closing in the bench's workload and hazards runs

clock-gating: check-models
	@mkdir -p $(CHECKS)/clock_gating
	@SIMULATOR='$(CHECK_SIMULATOR)' python3 scripts/clock_gating.py --design $(CHECK_CLUSTER_DESIGN) \
		--netlists $(CHECK_PARTITION_NETLIST) $(CHECK_CLUSTER_NETLIST) --top mps_cluster \
		--liberty $(CHECK_LIBS_slow) --models $(CHECK_MODELS) --out $(CHECKS)/clock_gating \
		| tee $(CHECKS)/clock_gating.txt

# the documents' tables of the top's pins and of both grids, read from the
# layouts as built

pin-map:
	@mkdir -p $(CHECKS)
	@python3 scripts/pin_map.py $(CLUSTER)/final.def --partition-lef $(PARTITION_VIEWS)/mps_partition.lef \
		| tee $(CHECKS)/pin_map.txt

grid-summary:
	@mkdir -p $(CHECKS)
	@python3 scripts/grid_summary.py $(PARTITION)/grid.def $(CLUSTER)/grid.def \
		--lef $(PARTITION_VIEWS)/mps_partition.lef $(PARTITION_SRAMS:%=$(LEF_DIR)/%.lef) $(CLUSTER_SRAMS:%=$(LEF_DIR)/%.lef) \
		| tee $(CHECKS)/grid_summary.txt

# the cells that each stage adds and removes, by origin and kind, and the
# pins that the hold buffers delay

stage-cells:
	@mkdir -p $(CHECKS)
	@python3 scripts/stage_cells.py $(PARTITION)/synth.v \
		$(foreach stage,floorplan grid scan place cts route final,$(PARTITION)/$(stage).def) --hold \
		| tee $(CHECKS)/stage_cells_mps_partition.txt
	@python3 scripts/stage_cells.py $(CLUSTER)/synth.v \
		$(foreach stage,floorplan grid scan place cts shift_hold route final,$(CLUSTER)/$(stage).def) --hold \
		| tee $(CHECKS)/stage_cells_mps_cluster.txt

# the edge on which a CTRL write reaches the filter, at the partition's own
# ports: on the RTL, then on the final netlist, each record checked against
# the reference model
CHECK_PARTITION_RTL = $(sort $(wildcard $(CHECK_SOURCE)/rtl/common/*.sv)) $(sort $(wildcard $(CHECK_SOURCE)/rtl/partition/*.sv))
CHECK_SOURCE := .
PARTITION_BENCH_MODEL = $(CHECK_SOURCE)/tb/mps_tb_pkg.sv
MUTE_TIMING = $(CHECKS)/mute_timing
MUTE_BENCH = $(PARTITION_BENCH_MODEL) $(CHECK_SOURCE)/tb/mps_partition_mute_tb.sv

.PHONY: mute-timing mute-timing-rtl
mute-timing-rtl: check-models
	@mkdir -p $(MUTE_TIMING)
	@echo "mute timing: mps_partition, RTL in $(CHECK_SOURCE), period $(PERIOD_NS) ns"
	@$(CHECK_SIMULATOR) mps_partition_mute_tb $(MUTE_BENCH) $(CHECK_PARTITION_RTL) $(CHECK_MODELS) \
		+period_ns=$(PERIOD_NS) > $(MUTE_TIMING)/rtl.log 2>&1 && grep -qx 'BENCH PASS' $(MUTE_TIMING)/rtl.log \
		|| { tail -20 $(MUTE_TIMING)/rtl.log; exit 1; }
	@tail -2 $(MUTE_TIMING)/rtl.log

mute-timing: mute-timing-rtl
	@test -f $(CHECK_PARTITION_NETLIST) \
		|| { echo "mute-timing: $(CHECK_PARTITION_NETLIST) is missing"; exit 1; }
	@echo "mute timing: mps_partition, $(CHECK_PARTITION_NETLIST), period $(PERIOD_NS) ns"
	@$(CHECK_SIMULATOR) mps_partition_mute_tb $(MUTE_BENCH) $(CHECK_PARTITION_NETLIST) $(CHECK_MODELS) \
		+period_ns=$(PERIOD_NS) > $(MUTE_TIMING)/netlist.log 2>&1 && grep -qx 'BENCH PASS' $(MUTE_TIMING)/netlist.log \
		|| { tail -20 $(MUTE_TIMING)/netlist.log; exit 1; }
	@tail -2 $(MUTE_TIMING)/netlist.log

# a record of the saturated latency is filtered at every MIN_LATENCY, at the
# partition's own ports: on the RTL, then on the final netlist, each record
# checked against the reference model
SATURATED_LATENCY = $(CHECKS)/saturated_latency
SATURATED_BENCH = $(PARTITION_BENCH_MODEL) $(CHECK_SOURCE)/tb/mps_partition_saturated_tb.sv

.PHONY: saturated-latency saturated-latency-rtl
saturated-latency-rtl: check-models
	@mkdir -p $(SATURATED_LATENCY)
	@echo "saturated latency: mps_partition, RTL in $(CHECK_SOURCE), period $(PERIOD_NS) ns"
	@$(CHECK_SIMULATOR) mps_partition_saturated_tb $(SATURATED_BENCH) $(CHECK_PARTITION_RTL) $(CHECK_MODELS) \
		+period_ns=$(PERIOD_NS) > $(SATURATED_LATENCY)/rtl.log 2>&1 && grep -qx 'BENCH PASS' $(SATURATED_LATENCY)/rtl.log \
		|| { tail -20 $(SATURATED_LATENCY)/rtl.log; exit 1; }
	@tail -2 $(SATURATED_LATENCY)/rtl.log

saturated-latency: saturated-latency-rtl
	@test -f $(CHECK_PARTITION_NETLIST) \
		|| { echo "saturated-latency: $(CHECK_PARTITION_NETLIST) is missing"; exit 1; }
	@echo "saturated latency: mps_partition, $(CHECK_PARTITION_NETLIST), period $(PERIOD_NS) ns"
	@$(CHECK_SIMULATOR) mps_partition_saturated_tb $(SATURATED_BENCH) $(CHECK_PARTITION_NETLIST) $(CHECK_MODELS) \
		+period_ns=$(PERIOD_NS) > $(SATURATED_LATENCY)/netlist.log 2>&1 && grep -qx 'BENCH PASS' $(SATURATED_LATENCY)/netlist.log \
		|| { tail -20 $(SATURATED_LATENCY)/netlist.log; exit 1; }
	@tail -2 $(SATURATED_LATENCY)/netlist.log

.DEFAULT_GOAL := $(checks_default_goal)

# leakage of each level at SS and TT, from the final netlists (a report,
# not a check); the cluster is read flat with its four partitions
CHECK_LEAKAGE_CORNERS := slow typical

define leakage_run
$(CHECKS)/leakage/mps_partition_$(1).txt: $(CHECK_PARTITION_NETLIST) $(CHECK_PARTITION_SPEF_$(1)) scripts/leakage.tcl \
		scripts/read_levels.tcl
	@mkdir -p $$(@D)
	@LEVEL=mps_partition CORNER=$(1) STAGE=$(CHECK_STAGE) TOP=mps_partition PARTITION=mps_partition PARTITION_COPIES=0 \
	LIBS="$(CHECK_LIBS_$(1))" NETLISTS=$(CHECK_PARTITION_NETLIST) TOP_SPEF=$(CHECK_PARTITION_SPEF_$(1)) \
	SDC=$(call check_sdc,mps_partition,func) \
		$(CHECK_TIMER) scripts/leakage.tcl > $$@.log 2>&1 || { tail -3 $$@.log; exit 1; }
	@grep -h '^leakage ' $$@.log > $$@

$(CHECKS)/leakage/mps_cluster_$(1).txt: $(CHECK_PARTITION_NETLIST) $(CHECK_CLUSTER_NETLIST) \
		$(CHECK_PARTITION_SPEF_$(1)) $(CHECK_CLUSTER_SPEF_$(1)) scripts/leakage.tcl scripts/read_levels.tcl
	@mkdir -p $$(@D)
	@LEVEL=mps_cluster CORNER=$(1) STAGE=$(CHECK_STAGE) TOP=mps_cluster PARTITION=mps_partition PARTITION_COPIES=4 \
	LIBS="$(CHECK_LIBS_$(1))" NETLISTS="$(CHECK_PARTITION_NETLIST) $(CHECK_CLUSTER_NETLIST)" \
	TOP_SPEF=$(CHECK_CLUSTER_SPEF_$(1)) PARTITION_SPEF=$(CHECK_PARTITION_SPEF_$(1)) \
	PARTITION_SRAMS='$(PARTITION_SRAMS:%=*/%)' SDC=$(call check_sdc,mps_cluster,func) \
		$(CHECK_TIMER) scripts/leakage.tcl > $$@.log 2>&1 || { tail -3 $$@.log; exit 1; }
	@grep -h '^leakage ' $$@.log > $$@
endef

$(foreach corner,$(CHECK_LEAKAGE_CORNERS),$(eval $(call leakage_run,$(corner))))

.PHONY: leakage
leakage: $(foreach level,mps_partition mps_cluster,$(CHECK_LEAKAGE_CORNERS:%=$(CHECKS)/leakage/$(level)_%.txt))
	@cat $^

# release 3.1's bounds in mW: base revision 3's figure and half of what the
# 1.0 GHz grade added (Implementation plan, Release 3.1, Bounds); sign-off's
# goals hold the TT figures of each level alone
LEAKAGE_BOUNDS := mps_partition:slow:0.1680 mps_cluster:slow:0.7806 mps_cluster:typical:0.0864

.PHONY: leakage-bounds
leakage-bounds: $(foreach bound,$(LEAKAGE_BOUNDS),$(CHECKS)/leakage/$(word 1,$(subst :, ,$(bound)))_$(word 2,$(subst :, ,$(bound))).txt) \
		scripts/leakage_bounds.py
	@python3 scripts/leakage_bounds.py --dir $(CHECKS)/leakage $(LEAKAGE_BOUNDS)

# leakage of every instance, by kind and threshold voltage, at SS and TT.
# The top is read with its partitions as black boxes from their timing
# views, which carry no leakage, so its table holds the top's own cells
LEAKAGE_DIR := $(CHECKS)/leakage
LEAKAGE_PARTITION_NETLIST := $(CHECK_PARTITION_NETLIST)
LEAKAGE_CLUSTER_NETLIST := $(CHECK_CLUSTER_NETLIST)
LEAKAGE_PARTITION_VIEWS = $(PARTITION)/views

# the partition views are not prerequisites, since their rules would
# rebuild them from the layout; the timer stops on a missing one. To read
# another build, set these variables rather than PARTITION: the stage keys
# hold their paths, so a changed PARTITION reruns every partition stage in
# that folder.
define leakage_breakdown_run
$(LEAKAGE_DIR)/mps_partition_$(1)_instances.tsv: $(LEAKAGE_PARTITION_NETLIST) $(CHECK_PARTITION_SPEF_$(1)) \
		scripts/leakage_breakdown.tcl scripts/read_levels.tcl
	@mkdir -p $$(@D)
	@LEVEL=mps_partition CORNER=$(1) STAGE=$(CHECK_STAGE) TOP=mps_partition PARTITION=mps_partition PARTITION_COPIES=0 \
	LIBS="$(CHECK_LIBS_$(1))" NETLISTS=$(LEAKAGE_PARTITION_NETLIST) TOP_SPEF=$(CHECK_PARTITION_SPEF_$(1)) \
	SDC=$(call check_sdc,mps_partition,func) TABLE=$$@.tmp \
		$(CHECK_TIMER) scripts/leakage_breakdown.tcl > $$(@:.tsv=.log) 2>&1 || { tail -3 $$(@:.tsv=.log); exit 1; }
	@mv $$@.tmp $$@

# no partition is read flat here, so PARTITION names none
$(LEAKAGE_DIR)/mps_cluster_$(1)_instances.tsv: $(LEAKAGE_CLUSTER_NETLIST) $(CHECK_CLUSTER_SPEF_$(1)) \
		scripts/leakage_breakdown.tcl scripts/read_levels.tcl
	@mkdir -p $$(@D)
	@LEVEL=mps_cluster CORNER=$(1) STAGE=$(CHECK_STAGE) TOP=mps_cluster PARTITION= PARTITION_COPIES=0 \
	BLACK_BOX="mps_partition 4" LIBS="$(CHECK_LIBS_$(1)) $(LEAKAGE_PARTITION_VIEWS)/mps_partition_$(1).lib" \
	NETLISTS=$(LEAKAGE_CLUSTER_NETLIST) TOP_SPEF=$(CHECK_CLUSTER_SPEF_$(1)) \
	SDC=$(call check_sdc,mps_cluster,func) TABLE=$$@.tmp \
		$(CHECK_TIMER) scripts/leakage_breakdown.tcl > $$(@:.tsv=.log) 2>&1 || { tail -3 $$(@:.tsv=.log); exit 1; }
	@mv $$@.tmp $$@
endef

$(foreach corner,$(CHECK_LEAKAGE_CORNERS),$(eval $(call leakage_breakdown_run,$(corner))))

$(LEAKAGE_DIR)/%_breakdown.txt: $(LEAKAGE_DIR)/%_instances.tsv scripts/leakage_breakdown.py
	@python3 scripts/leakage_breakdown.py --title "leakage of $(patsubst %_$(lastword $(subst _, ,$*)),%,$*) at $(lastword $(subst _, ,$*))" $< > $@.tmp
	@mv $@.tmp $@

.PHONY: leakage-breakdown
leakage-breakdown: $(foreach level,mps_partition mps_cluster,$(CHECK_LEAKAGE_CORNERS:%=$(LEAKAGE_DIR)/$(level)_%_breakdown.txt))
	@cat $^
