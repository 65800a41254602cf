CI_OUT = $(BUILD)/ci
CI_STEPS := tools-present function-partition function-cluster mute-timing-rtl saturated-latency-rtl \
	place-partition check-partition equiv-partition early-partition early-cluster

.PHONY: ci function-partition function-cluster

# testbench, coverage of lines and branches, mutants and the
# specification's lock, at both levels
function-partition:
	$(SIGNOFF) run signoff/mps_partition.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mps_partition.function

function-cluster:
	$(SIGNOFF) run signoff/mps_cluster.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mps_cluster.function

# the eight-bank derivative beside them, on its own share of the machine:
# its bench at eight banks, its partition placed and held to the floorplan
# checks, and the early check of both levels; CI routes no partition of the
# derivative, so its top is synthesized against views of the placed one
CI_STEPS_8BANK := function-partition-8bank function-cluster-8bank place-partition-8bank check-partition-8bank \
	early-partition-8bank early-cluster-8bank
CI_THREADS_8BANK := 6

.PHONY: function-partition-8bank function-cluster-8bank place-partition-8bank check-partition-8bank \
	early-partition-8bank early-cluster-8bank

function-partition-8bank:
	$(SIGNOFF) run signoff/mps_partition_8bank.toml -j $(CI_THREADS_8BANK) --only lock,design,bench --out $(CI_OUT)/mps_partition_8bank.function

function-cluster-8bank:
	$(SIGNOFF) run signoff/mps_cluster_8bank.toml -j $(CI_THREADS_8BANK) --only lock,design,bench --out $(CI_OUT)/mps_cluster_8bank.function

place-partition-8bank check-partition-8bank early-partition-8bank:
	$(MAKE) --no-print-directory BANKS=8 THREADS=$(CI_THREADS_8BANK) $(@:-8bank=)

early-cluster-8bank:
	$(MAKE) --no-print-directory BANKS=8 THREADS=$(CI_THREADS_8BANK) CLUSTER_THREADS=$(CI_THREADS_8BANK) \
		PARTITION_VIEWS_BUILT=$(BUILD)/mps_partition_8bank/views/placed.done synth-cluster
	$(SIGNOFF) run signoff/mps_cluster_8bank.toml -j $(CI_THREADS_8BANK) --early $(BUILD)/mps_cluster_8bank/synth.v \
		--out $(CI_OUT)/mps_cluster_8bank.early

# the SRAM views that both products read are made before they start
ci:
	@mkdir -p $(CI_OUT)/derivative
	@$(MAKE) --no-print-directory $(PARTITION_SRAM_LIBS) $(CLUSTER_SRAM_LIBS) > $(CI_OUT)/views.log
	@scripts/ci_steps $(CI_OUT)/derivative $(CI_STEPS_8BANK) > $(CI_OUT)/derivative.log 2>&1 & derivative=$$!; \
	scripts/ci_steps $(CI_OUT) $(CI_STEPS); status=$$?; \
	wait $$derivative || status=1; \
	echo "== the eight-bank derivative"; cat $(CI_OUT)/derivative.log; \
	exit $$status

# the four-bank product: both levels built, the recovery of each level and
# its sign-off at both grades, the project's own checks at 850 MHz and those
# that depend on the period at 1.0 GHz, the leakage bounds, the masks
# against the base layouts', the floorplan checks of both levels with their
# pins, and the spare chain faults; a failing step does not stop the later
# ones
SIGNOFF_STEPS_4BANK := signoff-partition-recovered signoff-cluster-recovered \
	checks-both leakage-bounds mask-layers check-partition check-cluster-recovered spare-chain-faults

# the eight-bank derivative: both levels built and signed off at 850 MHz,
# its own checks (the spare chain faults among them) and the floorplan
# checks of both levels
SIGNOFF_STEPS_8BANK := signoff-partition-8bank signoff-cluster-8bank checks-8bank check-partition-8bank \
	check-cluster-8bank

.PHONY: signoff signoff-4bank signoff-8bank signoff-partition-8bank signoff-cluster-8bank checks-8bank \
	check-cluster-8bank

signoff-4bank:
	@scripts/ci_steps $(BUILD)/signoff_steps $(SIGNOFF_STEPS_4BANK)

signoff-8bank:
	@scripts/ci_steps $(BUILD)/signoff_steps_8bank $(SIGNOFF_STEPS_8BANK)

signoff-partition-8bank signoff-cluster-8bank checks-8bank:
	$(MAKE) --no-print-directory BANKS=8 $(@:-8bank=)

# the top's floorplan checks on its final layout, spares and revision pairs
# included
check-cluster-8bank:
	$(MAKE) --no-print-directory BANKS=8 CHECK_CLUSTER_LAYOUT=$(BUILD)/mps_cluster_8bank/final.def check-cluster

# both products side by side, the derivative's sign-off runs at a thread
# count of their own; the layouts keep the flow's, at which they repeat
# exactly; each product's steps are logged in a folder of its own
SIGNOFF_THREADS_8BANK := 4

signoff:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory signoff-8bank SIGNOFF_THREADS=$(SIGNOFF_THREADS_8BANK) > $(BUILD)/signoff_8bank.log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory signoff-4bank; status=$$?; \
	wait $$derivative || status=1; \
	echo "== the eight-bank derivative"; cat $(BUILD)/signoff_8bank.log; \
	exit $$status
