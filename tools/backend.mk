# the back end shares the machine with other jobs
BACKEND_THREADS := 6
BACKEND_HOOKS := tools/backend_hooks.tcl
BACKEND_RUN = $(PNR) --no-guess -no_init -no_splash -threads $(BACKEND_THREADS) -exit -log $(2) $(1)

GDS_TOOL := klayout
GDS_RUN = $(GDS_TOOL) -zz -r $(1) > $(2) 2>&1
