# the including makefile keeps its own default goal
handoff_default_goal := $(.DEFAULT_GOAL)

# one hand-off for each grade, from the grade's sign-off runs and checks:
# build/handoff at 850 MHz and build/handoff_1ghz at 1.0 GHz, and for the
# eight-bank derivative build/handoff_8bank at 850 MHz alone
HANDOFF := build/handoff$(RUN_TAG)$(GRADE_SUFFIX)
HANDOFF_LOGS := build/handoff$(RUN_TAG)$(GRADE_SUFFIX).logs
HANDOFF_JOBS := 4
HANDOFF_LEVELS := mps_partition mps_cluster
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_BUMPS := signoff/mps_cluster$(PRODUCT).bumps.toml

# both levels, with their sign-off runs and own checks: release 3.1's
# recovered layouts, or release 3.0's with RUN_TAG= (empty)
HANDOFF_RUN_mps_partition := build/signoff/mps_partition$(RUN_TAG)$(GRADE_SUFFIX)
HANDOFF_RUN_mps_cluster := build/signoff/mps_cluster$(RUN_TAG)$(GRADE_SUFFIX)
HANDOFF_LAYOUT := $(CHECK_LAYOUT)
HANDOFF_PARTITION_GDS = $(PARTITION)/$(HANDOFF_LAYOUT).gds
HANDOFF_PARTITION_VIEWS = $(if $(filter recover,$(HANDOFF_LAYOUT)),$(PARTITION)/recover_views,$(PARTITION)/views)
HANDOFF_CLUSTER_DEF = $(CLUSTER)/$(HANDOFF_LAYOUT).def
HANDOFF_CLUSTER_GDS = $(CLUSTER)/$(HANDOFF_LAYOUT).gds
HANDOFF_CHECKS = $(CHECKS)

# the folder is made from the signed-off runs, the views and GDS that they
# read and the own checks' reports; none of these is a prerequisite, so
# make handoff never starts a layout stage or a check

handoff_copies = \
	$(HANDOFF_PARTITION_GDS):mps_partition/mps_partition.gds \
	$(HANDOFF_PARTITION_VIEWS)/mps_partition.lef:mps_partition/mps_partition.lef \
	$(foreach view,slow typical fast,$(HANDOFF_PARTITION_VIEWS)/mps_partition_$(view).lib:mps_partition/mps_partition_$(view).lib) \
	$(HANDOFF_CLUSTER_GDS):mps_cluster/mps_cluster.gds \
	$(foreach level,$(HANDOFF_LEVELS), \
		$(HANDOFF_RUN_$(level))/layout/final.v:$(level)/$(level).v \
		$(HANDOFF_RUN_$(level))/layout/final.pg.v:$(level)/$(level).pg.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN_$(level))/parasitics/$(corner).spef:$(level)/$(level).$(corner).spef) \
		$(HANDOFF_RUN_$(level))/report.json:$(level)/reports/report.json \
		$(foreach rail,VDD VSS,$(foreach kind,log voltage.csv, \
			$(HANDOFF_RUN_$(level))/ir/$(rail).$(kind):$(level)/reports/ir/$(rail).$(kind))) \
		$(foreach report,$(handoff_checks_$(level)),$(report):$(level)/reports/checks/$(notdir $(report))))

handoff_checks_mps_partition = $(filter $(HANDOFF_CHECKS)/clock_tree/mps_partition_%,$(CHECK_CLOCK_TREE_REPORTS))
handoff_checks_mps_cluster = $(filter $(HANDOFF_CHECKS)/clock_tree/mps_cluster_%,$(CHECK_CLOCK_TREE_REPORTS)) \
	$(HANDOFF_CHECKS)/ir_drop.txt \
	$(foreach mode,$(CHECK_MODES),$(CHECK_CORNERS:%=$(HANDOFF_CHECKS)/flat_timing/$(mode)_%.summary))

handoff_sessions = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	$(HANDOFF_CORNERS:%=$(HANDOFF_RUN_$(level))/timing/$(mode)/%)))

handoff_needed = $(foreach copy,$(handoff_copies),$(firstword $(subst :, ,$(copy)))) $(HANDOFF_BUMPS) \
	$(foreach session,$(handoff_sessions),$(session)/sta.tcl $(session)/effective.sdc $(session)/setup.rpt $(session)/hold.rpt) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUN_$(level))/layout/final.odb)

.PHONY: handoff handoff-grade handoff-files

handoff:
	@$(MAKE) --no-print-directory CHECK_GRADE=850 handoff-grade
ifneq ($(BANKS),8)
	@$(MAKE) --no-print-directory CHECK_GRADE=1ghz handoff-grade
endif

handoff-grade:
	@rm -rf $(HANDOFF_LOGS) && mkdir -p $(HANDOFF_LOGS) && date +%s > $(HANDOFF_LOGS)/start
	@missing=0; \
	for file in $(handoff_needed); do \
		test -f $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	test $$missing = 0 || { echo "handoff: FAIL, the hand-off needs both changed levels built and signed off and the own checks run" \
		"(make signoff)"; exit 1; }
	@for report in $(handoff_checks_mps_partition) $(handoff_checks_mps_cluster); do \
		for run in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUN_$(level))/report.json); do \
			test $$report -nt $$run || { echo "handoff: FAIL, $$report is older than $$run; make checks again"; exit 1; }; \
		done; \
	done

	@echo "handoff: copying the signed-off files into $(HANDOFF)"
	@rm -rf $(HANDOFF)
	@for copy in $(handoff_copies); do \
		mkdir -p $(HANDOFF)/$$(dirname $${copy#*:}) && cp $${copy%%:*} $(HANDOFF)/$${copy#*:} || exit 1; \
	done
	@for session in $(handoff_sessions); do \
		folder=$$(echo $$session | sed $(foreach level,$(HANDOFF_LEVELS),-e 's|^$(HANDOFF_RUN_$(level))/timing/|$(HANDOFF)/$(level)/reports/timing/|')); \
		mkdir -p $$folder && cp $$session/*.rpt $$folder/ || exit 1; \
	done

	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) THREADS=1 handoff-files
	@python3 scripts/handoff_manifest.py $(HANDOFF) --run $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_RUN_$(level)))
	@python3 scripts/handoff_compare.py $(HANDOFF) --run $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_RUN_$(level))) \
		--figures runs/signoff.csv --bumps $(HANDOFF_BUMPS) --checks $(HANDOFF_CHECKS) \
		--partition-gds $(HANDOFF_PARTITION_GDS) --partition-views $(HANDOFF_PARTITION_VIEWS) \
		--cluster-def $(HANDOFF_CLUSTER_DEF) --cluster-gds $(HANDOFF_CLUSTER_GDS)
	@echo "handoff: $(HANDOFF) in $$(( $$(date +%s) - $$(cat $(HANDOFF_LOGS)/start) )) s"

# constraints for each mode and corner, written in a session like the
# run's own timing session, then read back alone with the same libraries,
# which must give the run's slacks; the kit's own sequential libraries
# differ in shift, where their clock gate arcs depend on the tied scan_en

HANDOFF_SDC_TOLERANCE := 0.1

define handoff_constraints
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: scripts/handoff_sdc.tcl
	@DESIGN=$(1) MODE=$(2) CORNER=$(3) RUN_SCRIPT=$(HANDOFF_RUN_$(1))/timing/$(2)/$(3)/sta.tcl OUT=$$@ \
	LIBRARY_LIST=$(HANDOFF_LOGS)/$(1).$(2).$(3).libs \
		$$(call VIEWER_RUN,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1).$(2).$(3).sdc.log) > /dev/null \
		|| { tail -5 $(HANDOFF_LOGS)/$(1).$(2).$(3).sdc.log; exit 1; }
	@grep -h '^handoff sdc:' $(HANDOFF_LOGS)/$(1).$(2).$(3).sdc.log

$(HANDOFF_LOGS)/$(1).$(2).$(3).read: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc scripts/handoff_sdc_check.tcl
	@DESIGN=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).$(3).spef SDC=$$< \
	LIBS="$$$$(cat $(HANDOFF_LOGS)/$(1).$(2).$(3).libs)" REPORT=$(HANDOFF)/$(1)/reports/report.json \
	TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
		$(CHECK_TIMER) scripts/handoff_sdc_check.tcl > $$@.log 2>&1 || { grep -h '^handoff sdc check' $$@.log || tail -3 $$@.log; exit 1; }
	@grep -h '^handoff sdc check:' $$@.log | tee $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# grid descriptions and the top's abstract, from the signed-off databases

$(HANDOFF)/mps_partition/grid.txt: scripts/handoff_layout.tcl
	@DESIGN=mps_partition ODB=$(HANDOFF_RUN_mps_partition)/layout/final.odb GRID=$@ \
		$(call VIEWER_RUN,scripts/handoff_layout.tcl,$(HANDOFF_LOGS)/mps_partition.layout.log) > /dev/null \
		|| { tail -5 $(HANDOFF_LOGS)/mps_partition.layout.log; exit 1; }

$(HANDOFF)/mps_cluster/grid.txt $(HANDOFF)/mps_cluster/mps_cluster.lef &: scripts/handoff_layout.tcl
	@DESIGN=mps_cluster ODB=$(HANDOFF_RUN_mps_cluster)/layout/final.odb GRID=$(HANDOFF)/mps_cluster/grid.txt \
	ABSTRACT=$(HANDOFF)/mps_cluster/mps_cluster.lef \
		$(call VIEWER_RUN,scripts/handoff_layout.tcl,$(HANDOFF_LOGS)/mps_cluster.layout.log) > /dev/null \
		|| { tail -5 $(HANDOFF_LOGS)/mps_cluster.layout.log; exit 1; }

# bump map, worst points and drop maps, and the runs' timing and IR items

$(HANDOFF)/mps_cluster/mps_cluster.bumps.csv: $(HANDOFF_BUMPS) scripts/handoff_bumps.py
	@python3 scripts/handoff_bumps.py $(HANDOFF_BUMPS) --out $@

define handoff_drop
$(HANDOFF)/$(1)/reports/ir/$(2).worst.txt $(HANDOFF)/$(1)/reports/ir/$(2).png &: scripts/handoff_ir.py
	@python3 scripts/handoff_ir.py $(HANDOFF)/$(1)/reports/ir/$(2).voltage.csv \
		--supply-log $(HANDOFF)/$(1)/reports/ir/VDD.log $(if $(filter VSS,$(2)),--ground) --scale $(CHECK_PEAK_SCALE) \
		--picture $(HANDOFF)/$(1)/reports/ir/$(2).png --table $(HANDOFF)/$(1)/reports/ir/$(2).worst.txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach rail,VDD VSS,$(eval $(call handoff_drop,$(level),$(rail)))))

$(HANDOFF)/%/reports/summary.txt: scripts/handoff_summary.py
	@python3 scripts/handoff_summary.py $(HANDOFF)/$*/reports/report.json --out $@

handoff-files: \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/$(level).$(mode).%.read))) \
	$(HANDOFF_LEVELS:%=$(HANDOFF)/%/grid.txt) $(HANDOFF)/mps_cluster/mps_cluster.lef $(HANDOFF)/mps_cluster/mps_cluster.bumps.csv \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach rail,VDD VSS,$(HANDOFF)/$(level)/reports/ir/$(rail).worst.txt)) \
	$(HANDOFF_LEVELS:%=$(HANDOFF)/%/reports/summary.txt)

.DEFAULT_GOAL := $(handoff_default_goal)
