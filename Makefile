# Oligoclase-DFA build and sign-off
SHELL := /bin/bash
LEVELS := dfa_walker dfa_front dfa_top
SIGNOFF ?= signoff

.PHONY: all test ci signoff lock design-bench early model-test

all: signoff

include flow.mk
include tb/tb.mk
include tb/spread.mk
include tb/scan.mk
include flow/flat.mk

# Protocol models, outside CI
.PHONY: model model-broken
model model-broken:
	$(MAKE) -f model/model.mk $@

# Checks that CI runs on every landing; every step runs and the count is printed
CI_STEPS := lock model-test design-bench ci-place check-floorplan early

test: ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Reference model and table compiler
model-test:
	python3 -m pytest -q model

lock:
	$(SIGNOFF) lock

design-bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) --out build/signoff/$$level.ci || exit 1; \
	done

CI_CHECKS ?= lock,design,bench,mutants,coverage

# Constraints and taps of every level before routing: the walker as CI placed it,
# the front and the top from their synthesized netlists
early: build/dfa_walker/3_1_global_place.odb build/dfa_front/synth.v build/dfa_top/synth.v
	$(SIGNOFF) run signoff/dfa_walker.toml --early build/dfa_walker/3_1_global_place.odb
	$(SIGNOFF) run signoff/dfa_front.toml --early build/dfa_front/synth.v
	$(SIGNOFF) run signoff/dfa_top.toml --early build/dfa_top/synth.v

# Every level to GDS, then the whole sign-off of each; outside CI. Each
# level's sign-off starts as soon as its own views exist, so that the
# partitions' runs overlap the top's flow under make -j; a failed run is
# written down and the rest go on, and the target fails at the end. The
# top runs every group but the decks, with its lvs (which traces the
# partitions to their pins: 13 minutes and about 4 GB), then drc on its own.
TOP_GROUPS := function,logic,timing,layout,project,lvs
SIGNOFF_JOBS ?= 4
SIGNOFF_FAILED = echo "$(1)" >> build/signoff/failed.txt
.PHONY: signoff-dfa_walker signoff-dfa_front signoff-dfa_top signoff-reset
signoff-reset:
	@mkdir -p build/signoff && rm -f build/signoff/failed.txt && touch build/signoff/failed.txt
signoff-dfa_walker signoff-dfa_front: signoff-%: signoff-reset final-% abstract-%
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --out build/signoff/$*.full || $(call SIGNOFF_FAILED,$*)
signoff-dfa_top: signoff-reset final-dfa_top abstract-dfa_top
	$(SIGNOFF) run signoff/dfa_top.toml -j $(SIGNOFF_JOBS) --only $(TOP_GROUPS) --out build/signoff/dfa_top.full || \
	  $(call SIGNOFF_FAILED,dfa_top)
	$(SIGNOFF) run signoff/dfa_top.toml -j $(SIGNOFF_JOBS) --only drc --out build/signoff/dfa_top.drc || \
	  $(call SIGNOFF_FAILED,dfa_top drc)
signoff: signoff-dfa_walker signoff-dfa_front signoff-dfa_top
	@status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) -k --no-print-directory flat-timing clock-report || status=1; \
	$(MAKE) -k --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory check-scan-exceptions || status=1; \
	$(MAKE) --no-print-directory check-nested-drc || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	if [ -s build/signoff/failed.txt ]; then echo "signoff: failed at $$(tr '\n' ' ' < build/signoff/failed.txt)"; status=1; fi; \
	exit $$status

# Targets that sign-off does not measure, on the databases of STAGE
# (3_place before routing), and the IR split from sign-off's full runs
STAGE ?= final
.PHONY: check-targets
check-targets:
	@status=0; \
	$(OPENROAD) -python -exit flow/check_targets.py --stage $(STAGE) || status=1; \
	python3 flow/check_ir_split.py || status=1; \
	exit $$status

# Markers of the rules that fail the top's drc, placed against the pins of
# the SRAMs inside the partitions, which the top's run reads as empty cells
.PHONY: check-nested-drc
check-nested-drc:
	$(OPENROAD) -python -exit flow/nested_drc_markers.py

# Structural proof of the func-mode scan exceptions, on the databases of STAGE
.PHONY: check-scan-exceptions
check-scan-exceptions:
	$(OPENROAD) -python -exit flow/check_scan_exceptions.py --stage $(STAGE)
