# the back end shares the machine with other jobs
BACKEND_THREADS := 6
BACKEND_HOOKS := tools/backend_hooks.tcl
BACKEND_RUN = $(PNR) --no-guess -no_init -no_splash -threads $(BACKEND_THREADS) -exit -log $(2) $(1)

GDS_TOOL := klayout
GDS_RUN = $(GDS_TOOL) -zz -r $(1) > $(2) 2>&1

# timing of netlists read without layout, as the flat cluster is: their
# fill, decap and tap cells have no timing view and are left out, while a
# cell with pins and no view stops the timing (scripts/read_levels.tcl)
FLAT_TIMING_RUN = $(PNR) --no-guess --allow STA-0198 -no_init -no_splash -threads $(BACKEND_THREADS) -exit -log $(2) $(1)
