SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

.DEFAULT_GOAL := all

# the sign-off configurations and the checks name paths under build/, so a
# larger disk is reached by making build/ a link, not by moving it here
ifneq ($(filter command line environment,$(origin BUILD)),)
$(error BUILD is fixed at build/; make build/ a link to move the results)
endif

include tools/tools.mk
include flow/common/platform.mk
include flow/product.mk
-include model/model.mk
-include flow/partition/backend.mk
-include flow/cluster.mk
-include flow/recovery.mk
-include ci.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/spare_checks.mk

BUILD := build
VIEWS := $(BUILD)/views
PARTITION ?= $(BUILD)/mps_partition
STAMP := scripts/stamp

export THREADS PLATFORM_DIR TECH_LEF DONT_USE_CELLS PNR_DONT_USE_CELLS

.PHONY: all synth-partition place-partition early-partition image-partition check-partition clean-partition FORCE

all: place-partition

# sram views without internal power

$(VIEWS)/%.lib.key: FORCE
	@$(STAMP) $@ scripts/sram_liberty.py $(LIB_DIR)/$*.lib

$(VIEWS)/%.lib: $(VIEWS)/%.lib.key
	python3 scripts/sram_liberty.py $(LIB_DIR)/$*.lib $@

# partition

PARTITION_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
PARTITION_SRAM_LIBS := $(PARTITION_SRAMS:%=$(VIEWS)/%.lib)
PARTITION_SRAM_LEFS := $(PARTITION_SRAMS:%=$(LEF_DIR)/%.lef)
PARTITION_SDC := $(PARTITION_FUNC_SDC) constraints/mps_partition_shift.sdc constraints/mps_partition_clock.sdc
PARTITION_FLOW := flow/common/setup.tcl flow/common/report.tcl $(PNR_HOOKS)
PARTITION_PIN_LIST := flow/partition/pins$(PRODUCT).tsv

partition_env = DESIGN=mps_partition RESULTS=$(PARTITION) \
	SLOW_LIBS="$(SLOW_LIBS) $(PARTITION_SRAM_LIBS)" \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(PARTITION_SRAM_LEFS)" \
	FUNC_SDC=$(PARTITION_FUNC_SDC) \
	SIGNAL_LAYERS=M2-M6 PNR_HOOKS=$(PNR_HOOKS) PIN_LIST=$(PARTITION_PIN_LIST)

$(PARTITION)/synth.key: $(PARTITION_SRAM_LIBS) FORCE
	@STAMP_TEXT='$(value SYNTH_RUN) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(SLOW_LIBS) $(RTL_DEFINES)' \
		$(STAMP) $@ $(PARTITION_RTL) $(SYNTH_SCRIPT) $(PARTITION_SDC) $(PARTITION_SRAM_LIBS)

$(PARTITION)/synth.v $(PARTITION)/stages &: $(PARTITION)/synth.key
	@echo "synthesis: mps_partition"
	@DESIGN=mps_partition RESULTS=$(PARTITION) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SLOW_LIBS) $(PARTITION_SRAM_LIBS)" RTL_FILES="$(PARTITION_RTL)" RTL_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(PARTITION_FUNC_SDC) \
		$(call SYNTH_RUN,$(PARTITION)) > $(PARTITION)/synth.log 2>&1 \
		|| { tail -20 $(PARTITION)/synth.log; exit 1; }
	@grep -h -A5 '^cells ' $(PARTITION)/synth.log

# each layout stage reruns when the content of its inputs changes
define partition_stage
$(PARTITION)/$(1).key: $(PARTITION)/$(2) FORCE
	@STAMP_TEXT='$$(value PNR_RUN) $(PNR_DONT_USE_CELLS) $(SLOW_LIBS) $(CELL_LEFS)' \
		$(STAMP) $$@ $(PARTITION)/$(2) flow/partition/$(1).tcl $(PARTITION_FLOW) $(PARTITION_SDC) \
		$(PARTITION_SRAM_LIBS) $(PARTITION_SRAM_LEFS) $(3)

$(PARTITION)/$(1).odb: $(PARTITION)/$(1).key
	@echo "layout: mps_partition $(1)"
	@$(partition_env) STAGE=$(1) INPUT=$(PARTITION)/$(2) \
		$$(call PNR_RUN,flow/partition/$(1).tcl,$(PARTITION)/$(1).log) > /dev/null \
		|| { tail -20 $(PARTITION)/$(1).log; exit 1; }
endef

$(eval $(call partition_stage,floorplan,synth.v,flow/common/ties.tcl flow/common/pins.tcl $(PARTITION_PIN_LIST)))
$(eval $(call partition_stage,grid,floorplan.odb,))
$(eval $(call partition_stage,scan,grid.odb,flow/common/scan_swap.tcl))
$(eval $(call partition_stage,place,scan.odb,flow/common/scan_stitch.tcl flow/common/spares.tcl))

# a new outline's pin list: the floorplan places the pins by its own rule
# in a folder of its own, and the list is written from that layout
PARTITION_PIN_PLAN := $(PARTITION)_pin_plan

.PHONY: pin-list-partition
pin-list-partition: $(PARTITION)/synth.v $(PARTITION_SRAM_LIBS) flow/partition/floorplan.tcl flow/partition/pin_plan.tcl
	@mkdir -p $(PARTITION_PIN_PLAN)
	@$(partition_env) PIN_LIST= RESULTS=$(PARTITION_PIN_PLAN) STAGE=floorplan INPUT=$(PARTITION)/synth.v \
		$(call PNR_RUN,flow/partition/floorplan.tcl,$(PARTITION_PIN_PLAN)/floorplan.log) > /dev/null \
		|| { tail -20 $(PARTITION_PIN_PLAN)/floorplan.log; exit 1; }
	python3 scripts/pin_list.py write $(PARTITION_PIN_PLAN)/floorplan.def $(PARTITION_PIN_LIST) \
		--source "the floorplan of mps_partition$(PRODUCT) with pins by the floorplan's rule"

synth-partition: $(PARTITION)/synth.v

place-partition: $(PARTITION)/place.odb

# the four-bank layout is signed off at both grades, and the early check
# takes the 1.0 GHz grade, for which it is built; the derivative has the
# 850 MHz grade alone
ifeq ($(BANKS),4)
SIGNOFF_PARTITION := signoff/mps_partition_1ghz.toml
SIGNOFF_PARTITION_GRADES := signoff/mps_partition.toml signoff/mps_partition_1ghz.toml
else
SIGNOFF_PARTITION := signoff/mps_partition$(PRODUCT).toml
SIGNOFF_PARTITION_GRADES := $(SIGNOFF_PARTITION)
endif

early-partition: $(PARTITION)/place.odb
	$(SIGNOFF) run $(SIGNOFF_PARTITION) -j $(THREADS) --early $(PARTITION)/place.def --out $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_PARTITION))).early

image-partition: $(PARTITION)/place.png

$(PARTITION)/%.png: $(PARTITION)/%.odb flow/common/image.tcl
	@echo "picture: $@"
	@$(partition_env) DEF=$(PARTITION)/$*.def IMAGE=$@ \
		$(call VIEWER_RUN,flow/common/image.tcl,$(PARTITION)/$*.image.log) > /dev/null

# the floorplan's planned figures come from its log, and the pins are
# held to the committed list; another log or list may be given to see the
# check fail
CHECK_FLOORPLAN_LOG ?= $(PARTITION)/floorplan.log
CHECK_PARTITION_PIN_LIST ?= $(PARTITION_PIN_LIST)

check-partition: $(PARTITION)/place.odb $(PARTITION)/floorplan.odb scripts/check_floorplan.tcl scripts/cell_report.py \
	scripts/pin_list.py $(CHECK_PARTITION_PIN_LIST)
	python3 scripts/cell_report.py $(PARTITION)/synth.v
	python3 scripts/cell_report.py $(PARTITION)/place.def
	@$(partition_env) DEF=$(PARTITION)/place.def FLOORPLAN_LOG=$(CHECK_FLOORPLAN_LOG) \
		$(call VIEWER_RUN,scripts/check_floorplan.tcl,$(PARTITION)/check.log) | grep -v '^\[INFO'
	@python3 scripts/pin_list.py check $(PARTITION)/place.def $(CHECK_PARTITION_PIN_LIST)

clean-partition:
	rm -rf $(PARTITION)

FORCE:
