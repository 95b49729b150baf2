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

ci: lock design-bench ci-place check-floorplan early

lock:
	$(SIGNOFF) lock

design-bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) --out build/signoff/$$level.ci || exit 1; \
	done

CI_CHECKS ?= lock,design,bench,mutants

# Constraints and taps of every level before routing: the walker as CI placed it,
# the front and the top from their synthesized netlists
early: build/dfa_walker/3_1_global_place.odb build/dfa_front/synth.v build/dfa_top/synth.v
	$(SIGNOFF) run signoff/dfa_walker.toml --early build/dfa_walker/3_1_global_place.odb
	$(SIGNOFF) run signoff/dfa_front.toml --early build/dfa_front/synth.v
	$(SIGNOFF) run signoff/dfa_top.toml --early build/dfa_top/synth.v
