MODEL_BUILD := build/model
MODEL_NAMES := spill_link bank_rmw
MODEL_SECONDS := 300

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# keep the including makefile's default goal
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads 2 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on a failed property, a deadlock or a cover that
# is never hit, and timeout exits with 124 when it cuts a run off
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then \
	  tail -n 60 $@.run; \
	  if [ $$status -eq 124 ]; then echo "$*: model ran past $(MODEL_SECONDS) s"; fi; \
	  echo "$*: model check failed, full output in $@.run"; exit 1; \
	fi
	mv $@.run $@
	@grep -E 'cover|No error found|states, ' $@ | sed 's/^[[:space:]]*/$*: /'
