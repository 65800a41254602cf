CI_OUT = $(BUILD)/ci
CI_STEPS := tools-present function-partition function-cluster function-partition-metal mute-timing-rtl \
	saturated-latency-metal-rtl metal-ends-partition place-partition check-partition equiv-partition \
	early-partition early-cluster

.PHONY: ci function-partition function-cluster function-partition-metal saturated-latency-metal-rtl metal-ends-partition

# testbench, coverage of lines and branches, mutants and the
# specification's lock, at both levels
function-partition:
	$(SIGNOFF) run signoff/mps_partition.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mps_partition.function

function-cluster:
	$(SIGNOFF) run signoff/mps_cluster.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mps_cluster.function

# the same on release 2.1's patched sources, the partition-alone bench of
# its change, and its changed endpoints from the two synthesized netlists
function-partition-metal: metal-source
	$(SIGNOFF) run signoff/mps_partition_metal.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mps_partition_metal.function

saturated-latency-metal-rtl: metal-source
	@$(MAKE) --no-print-directory CHECK_SOURCE=$(METAL_SRC) saturated-latency-rtl

ci:
	@scripts/ci_steps $(CI_OUT) $(CI_STEPS)

# release 2.0's levels from a clean checkout to GDS, held to its digests,
# release 2.1's metal change on them, the sign-off of the changed partition
# and then of the top, the own checks on those runs, and the layers that the
# change touched; a failing step does not stop the later ones
.PHONY: signoff
signoff:
	@scripts/ci_steps $(BUILD)/signoff_steps release-2.0 signoff-partition-metal signoff-cluster-metal checks-metal \
		metal-masks
