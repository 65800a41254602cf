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

# release 3.0 rebuilt and held to its digests, the recovery of each level
# and its sign-off at both grades, the project's own checks at 850 MHz and
# those that depend on the period at 1.0 GHz, the leakage bounds, each
# rail's drop, the masks against release 3.0's, the floorplan checks of both
# levels with their pins, and the spare chain faults; a failing step does
# not stop the later ones
.PHONY: signoff
signoff:
	@scripts/ci_steps $(BUILD)/signoff_steps release-3-0 signoff-partition-recovered signoff-cluster-recovered \
		checks-both leakage-bounds ir-rails mask-layers check-partition check-cluster-recovered spare-chain-faults
