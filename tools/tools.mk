THREADS := 8

SYNTH := gatesyn
SYNTH_EFFORT := medium
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(1)/synth.record.json --no-guess $(SYNTH_SCRIPT)

PNR := laypnr
PNR_HOOKS := tools/pnr_hooks.tcl
# --no-guess stops a run at a constraint that matches nothing, and at
# anything else that the tool would drop or guess
PNR_RUN = $(PNR) --no-guess -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

LAYOUT_VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

SIGNOFF := signoff

-include tools/backend.mk
-include tools/cluster.mk
-include tools/checks.mk
-include tools/equiv.mk

SIM := poppy
EQUIV := eqcheck

# every tool that a step calls must be on the path, or the step cannot run
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(LAYOUT_VIEWER) $(SIGNOFF); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(LAYOUT_VIEWER) $(SIGNOFF)"
