# Oligoclase-DFA build and sign-off
SHELL := /bin/bash
LEVELS := dfa_walker dfa_front dfa_top
SIGNOFF ?= signoff

.PHONY: all test ci signoff lock design-bench early

all: signoff

include flow.mk
include tb/tb.mk

# Protocol models, outside CI
.PHONY: model model-broken
model model-broken:
	$(MAKE) -f model/model.mk $@

# Checks that CI runs on every landing
test: ci

ci: lock design-bench early ci-place check-floorplan

lock:
	$(SIGNOFF) lock

design-bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) --out build/signoff/$$level.ci || exit 1; \
	done

CI_CHECKS ?= lock,design,bench
