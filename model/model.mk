# Murphi protocol models, run outside CI: make -f model/model.mk model

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Model runs: name, source, SCOPE, BROKEN
MODEL_RUNS := messages_cache:messages:0:0 \
              messages_walks:messages:1:0 \
              cache_pipeline:cache_pipeline:-:0

# Broken variants and the error each must report
MODEL_BROKEN := messages_cache_r4:messages:0:1:another.flow \
                messages_cache_d3_marking:messages:0:2:stays.cached \
                messages_cache_d3_miss:messages:0:3:before.the.flush \
                messages_walks_d4:messages:1:4:idle.context \
                messages_walks_r1:messages:1:5:lost.at.a.westward.merge \
                messages_cache_second_flush:messages:0:6:stays.cached \
                cache_pipeline_r4:cache_pipeline:-:1:reused.slot \
                cache_pipeline_d3_miss:cache_pipeline:-:2:hits.after.the.flush \
                cache_pipeline_d3_reading:cache_pipeline:-:3:hits.after.the.flush \
                cache_pipeline_r5:cache_pipeline:-:4:stays.cached \
                cache_pipeline_tag_check:cache_pipeline:-:5:one.tag.twice

.PHONY: model model-broken model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null || { \
	  if [ "$$(id -u)" = 0 ]; then sudo=; else sudo=sudo; fi; \
	  $$sudo apt-get update && $$sudo apt-get install -y rumur; }
	@command -v $(RUMUR) >/dev/null

# Each run writes its constants into a copy, then builds and runs the verifier
define model_build
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  BROKEN: 0;/  BROKEN: $(4);/' \
	    -e '$(if $(filter -,$(3)),,s/^  SCOPE: 0;/  SCOPE: $(3);/)' \
	    $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

model: model-tool
	@set -e; for run in $(MODEL_RUNS); do \
	  IFS=: read name source scope broken <<< "$$run"; \
	  $(MAKE) -s -f $(MODEL_DIR)/model.mk $(MODEL_BUILD)/$$name.built NAME=$$name SOURCE=$$source SCOPE=$$scope BROKEN=$$broken; \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "model $$name FAILED (see $(MODEL_BUILD)/$$name.log)"; \
	    grep -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | tail -1; exit 1; fi; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log; \
	done

model-broken: model-tool
	@set -e; for run in $(MODEL_BROKEN); do \
	  IFS=: read name source scope broken expect <<< "$$run"; \
	  $(MAKE) -s -f $(MODEL_DIR)/model.mk $(MODEL_BUILD)/$$name.built NAME=$$name SOURCE=$$source SCOPE=$$scope BROKEN=$$broken; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 && status=0 || status=$$?; \
	  if [ $$status = 124 ]; then echo "model $$name timed out"; exit 1; fi; \
	  if [ $$status = 0 ] || ! grep -qE "$$expect" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name did not report the expected error"; exit 1; fi; \
	  echo "model $$name fails as intended: $$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^\s*//')"; \
	done

$(MODEL_BUILD)/%.built: $(MODEL_DIR)/messages.m $(MODEL_DIR)/cache_pipeline.m $(MODEL_DIR)/model.mk
	$(call model_build,$(NAME),$(SOURCE),$(SCOPE),$(BROKEN))
	touch $@

SHELL := /bin/bash
