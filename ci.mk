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

ci:
	@scripts/ci_steps $(CI_OUT) $(CI_STEPS)

# every level to GDS, the sign-off of the partition and then of the top,
# each at both grades, the project's own checks at 850 MHz and those that
# depend on the period at 1.0 GHz, the floorplan checks of both levels and
# the spare chain faults; a failing step does not stop the later ones
.PHONY: signoff
signoff:
	@scripts/ci_steps $(BUILD)/signoff_steps signoff-partition signoff-cluster checks checks-1ghz check-partition \
		check-cluster spare-chain-faults
