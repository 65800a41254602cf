CI_OUT = $(BUILD)/ci
CI_STEPS := tools-present function-partition function-cluster function-partition-eco mute-timing-rtl place-partition \
	check-partition equiv-partition early-partition early-cluster

.PHONY: ci function-partition function-cluster function-partition-eco

# testbench, coverage of lines and branches, mutants and the
# specification's lock, at both levels
function-partition:
	$(SIGNOFF) run signoff/mps_partition.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mps_partition.function

function-cluster:
	$(SIGNOFF) run signoff/mps_cluster.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mps_cluster.function

# the same on release 1.1's patched sources
function-partition-eco: eco-source
	$(SIGNOFF) run signoff/mps_partition_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mps_partition_eco.function

ci:
	@scripts/ci_steps $(CI_OUT) $(CI_STEPS)

# release 1.0's levels to GDS, held to its digests, the change of release
# 1.1 on them, the sign-off of the changed partition and then of the top,
# and the project's own checks on them; a failing step does not stop the
# later ones
.PHONY: signoff
signoff:
	@scripts/ci_steps $(BUILD)/signoff_steps release-1.0 signoff-partition-eco signoff-cluster-eco checks-eco
