# the including makefile keeps its own default goal
spare_checks_default_goal := $(.DEFAULT_GOAL)

# a spare flop spliced into a scan chain must fail each check of the chains
# with a message that names the spare, and the clean input must pass. The
# layout and netlist are read where they stand and never rebuilt from here,
# so a missing one fails the target.
SPARE_CHAIN := build/checks$(RUN_TAG)/spare_chain
SPARE_CHAIN_DEF = $(PARTITION)/place.def
SPARE_CHAIN_NETLIST = $(firstword $(wildcard $(PARTITION)/$(CHECK_LAYOUT).v) $(PARTITION)/place.v)
SPARE_CHAIN_MESSAGE := takes .*spare flop

.PHONY: spare-chain-faults spare-chain-copies spare-chain-stitch spare-chain-floorplan spare-chain-shift

spare-chain-faults: spare-chain-stitch spare-chain-floorplan spare-chain-shift
	@echo "spare chain faults: every check fails on the spliced copies and passes on the clean inputs"

# $(1) case, $(2) the outcome that the case wants (pass or fail), $(3) the
# check's command
define spare_chain_case
$(3) > $(SPARE_CHAIN)/$(1).txt 2>&1; status=$$?; \
if [ $(2) = pass ]; then \
	if [ $$status -eq 0 ]; then echo "PASS $(1): the check passes"; \
	else echo "FAIL $(1): the check fails on the clean input"; tail -5 $(SPARE_CHAIN)/$(1).txt; exit 1; fi; \
elif [ $$status -ne 0 ] && grep -q -E '$(SPARE_CHAIN_MESSAGE)' $(SPARE_CHAIN)/$(1).txt; then \
	echo "PASS $(1): the check fails (exit $$status) on the spare"; \
	grep -E '$(SPARE_CHAIN_MESSAGE)' $(SPARE_CHAIN)/$(1).txt | sed 's/^/    /'; \
else echo "FAIL $(1): the check ends with $$status and names no spare on a chain"; tail -5 $(SPARE_CHAIN)/$(1).txt; exit 1; fi
endef

$(SPARE_CHAIN):
	@mkdir -p $@

spare-chain-copies: | $(SPARE_CHAIN)
	@for input in $(SPARE_CHAIN_DEF) $(SPARE_CHAIN_NETLIST); do \
		test -f $$input || { echo "spare chain: $$input is missing"; exit 1; }; \
	done
	@cp $(SPARE_CHAIN_DEF) $(SPARE_CHAIN)/place.clean.def
	@cp $(SPARE_CHAIN_NETLIST) $(SPARE_CHAIN)/netlist.clean.v
	@python3 scripts/spare_chain.py $(SPARE_CHAIN)/place.clean.def $(SPARE_CHAIN)/place.spliced.def
	@python3 scripts/spare_chain.py $(SPARE_CHAIN)/netlist.clean.v $(SPARE_CHAIN)/netlist.spliced.v

# the stitch's own chain check on the placed partition
define spare_chain_stitch_tcl
foreach lef $$::env(LEFS) {
    read_lef $$lef
}
read_def $$::env(DEF)
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl

# the stitch checks its chains before the ports are buffered and the design
# is repaired, so this copy loses the buffers and inverter pairs that drive
# no port, and their loads move to the net ahead of them
set block [ord::get_db_block]
set removed 0
foreach inst [$$block getInsts] {
    set master [[$$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $$master]} continue
    set input [[$$inst findITerm A] getNet]
    set output [[$$inst findITerm Y] getNet]
    if {$$input eq "NULL" || $$output eq "NULL" || [llength [$$output getBTerms]]} continue
    if {[string match INV* $$master]} {
        set driver ""
        foreach iterm [$$input getITerms] {
            if {[$$iterm isOutputSignal] && [string match INV* [[[$$iterm getInst] getMaster] getName]]} {
                set driver [$$iterm getInst]
            }
        }
        if {$$driver eq "" || [[$$driver findITerm A] getNet] eq "NULL"} continue
        set input [[$$driver findITerm A] getNet]
    }
    foreach iterm [$$output getITerms] {
        if {[$$iterm getInst] ne $$inst} {
            $$iterm disconnect
            $$iterm connect $$input
        }
    }
    odb::dbInst_destroy $$inst
    odb::dbNet_destroy $$output
    incr removed
}
puts "spare chain: $$removed buffers and inverters taken out of the copy"

check_chains {0 1 2 3 4 5 6 7} scan_in scan_out
endef

$(SPARE_CHAIN)/check_chains.tcl: scripts/spare_checks.mk | $(SPARE_CHAIN)
	$(file >$@,$(spare_chain_stitch_tcl))

spare-chain-stitch: spare-chain-copies $(SPARE_CHAIN)/check_chains.tcl
	@$(call spare_chain_case,stitch.clean,pass,$(partition_env) DEF=$(SPARE_CHAIN)/place.clean.def \
		$(call VIEWER_RUN,$(SPARE_CHAIN)/check_chains.tcl,$(SPARE_CHAIN)/stitch.clean.log))
	@$(call spare_chain_case,stitch.spliced,fail,$(partition_env) DEF=$(SPARE_CHAIN)/place.spliced.def \
		$(call VIEWER_RUN,$(SPARE_CHAIN)/check_chains.tcl,$(SPARE_CHAIN)/stitch.spliced.log))

spare-chain-floorplan: spare-chain-copies
	@$(call spare_chain_case,floorplan.clean,pass,$(partition_env) DEF=$(SPARE_CHAIN)/place.clean.def \
		FLOORPLAN_LOG=$(CHECK_FLOORPLAN_LOG) \
		$(call VIEWER_RUN,scripts/check_floorplan.tcl,$(SPARE_CHAIN)/floorplan.clean.log))
	@$(call spare_chain_case,floorplan.spliced,fail,$(partition_env) DEF=$(SPARE_CHAIN)/place.spliced.def \
		FLOORPLAN_LOG=$(CHECK_FLOORPLAN_LOG) \
		$(call VIEWER_RUN,scripts/check_floorplan.tcl,$(SPARE_CHAIN)/floorplan.spliced.log))

spare_chain_shift = SIMULATOR='$(CHECK_SIMULATOR)' python3 scripts/scan_shift.py $(1) \
	--top mps_partition --chains 8 --liberty $(CHECK_LIBS_slow) --models $(CHECK_MODELS) \
	--hold scan_en=1 test_mode=1 core_rst_n=1 --out $(2)

spare-chain-shift: spare-chain-copies check-models
	@$(call spare_chain_case,shift.clean,pass,$(call spare_chain_shift,$(SPARE_CHAIN)/netlist.clean.v,$(SPARE_CHAIN)/shift.clean))
	@$(call spare_chain_case,shift.spliced,fail,$(call spare_chain_shift,$(SPARE_CHAIN)/netlist.spliced.v,$(SPARE_CHAIN)/shift.spliced))

# pictures of each level with its spares marked
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: spare-pictures

$(PARTITION)/spares.png: $(PARTITION)/final.gds $(PARTITION)/final.def scripts/spare_picture.py
	@$(PYTHON_KLAYOUT) scripts/spare_picture.py $(PARTITION)/final.gds $(PARTITION)/final.def $(LAYER_PROPERTIES) $@

$(CLUSTER)/spares.png: $(CLUSTER)/final.gds $(CLUSTER)/final.def scripts/spare_picture.py
	@$(PYTHON_KLAYOUT) scripts/spare_picture.py $(CLUSTER)/final.gds $(CLUSTER)/final.def $(LAYER_PROPERTIES) $@ \
		--size 1000 742

spare-pictures: $(PARTITION)/spares.png $(CLUSTER)/spares.png

.DEFAULT_GOAL := $(spare_checks_default_goal)
