# Walk rate of the sustained workload on random tables of its shape (CONTEXTS variants)

SPREAD_BUILD := build/tb_spread
SPREAD_TABLES := 100
SPREAD_RECORD_TABLES := 100
SPREAD_CONTEXTS := $(TB_CONTEXTS)
SPREAD_JOBS := 2
SPREAD_WATCHDOG_NS := 400000
SPREAD_NAMES := committed $(shell seq -f 'table_%02g' 1 $(SPREAD_TABLES)) \
  $(shell seq -f 'records_%03g' 1 $(SPREAD_RECORD_TABLES))
SPREAD_DONE := tables_$(SPREAD_TABLES)_records_$(SPREAD_RECORD_TABLES).done

# The committed workload's header count, and three times that
SPREAD_COMMITTED_HEADERS := $(shell printf '%d' 0x$$(sed -n 2p tests/cases/workload/counts.hex))
SPREAD_HEADERS := $(SPREAD_COMMITTED_HEADERS) $(shell expr 3 \* $(SPREAD_COMMITTED_HEADERS))

.PHONY: sim-workload-spread

$(SPREAD_BUILD)/headers_%/$(SPREAD_DONE): tests/cases/workload_spread.py tests/cases/generate.py \
  $(wildcard model/*.py)
	@mkdir -p $(dir $@)
	python3 tests/cases/workload_spread.py --tables $(SPREAD_TABLES) \
	  --record-tables $(SPREAD_RECORD_TABLES) --headers $* $(dir $@) \
	  > $(dir $@)generate.log
	touch $@

# The binaries build one after the other with SPREAD_JOBS jobs each, and as many
# simulations run at a time, so that the target can run beside a layout flow. The bench reads
# tests/cases/workload below its working directory, so each run starts in its table's
# folder.
sim-workload-spread: TB_VERILATOR += --build-jobs $(SPREAD_JOBS) --verilate-jobs $(SPREAD_JOBS)
sim-workload-spread: $(foreach n,$(SPREAD_CONTEXTS),$(TB_BUILD)/contexts_$(n)/Vdfa_tb) \
  $(foreach h,$(SPREAD_HEADERS),$(SPREAD_BUILD)/headers_$(h)/$(SPREAD_DONE))
	@for n in $(SPREAD_CONTEXTS); do \
	  for h in $(SPREAD_HEADERS); do \
	    for name in $(SPREAD_NAMES); do echo "$$n $$h $$name"; done; \
	  done; \
	done | xargs -P $(SPREAD_JOBS) -L 1 sh -c 'cd $(SPREAD_BUILD)/headers_$$1/$$2 \
	  && $(abspath $(TB_BUILD))/contexts_$$0/Vdfa_tb +test=workload +period_ns=$(TB_PERIOD_NS) \
	  +watchdog_ns=$(SPREAD_WATCHDOG_NS) > contexts_$$0.log 2>&1; true'
	@failed=0; \
	for n in $(SPREAD_CONTEXTS); do \
	  for h in $(SPREAD_HEADERS); do \
	    rates=; records=; committed=none; \
	    for name in $(SPREAD_NAMES); do \
	      log=$(SPREAD_BUILD)/headers_$$h/$$name/contexts_$$n.log; \
	      verdict=$$(grep -v '^- ' $$log 2>/dev/null | tail -n 1); \
	      rate=$$(grep '^FIGURE walk_bytes_per_cycle ' $$log 2>/dev/null | cut -d' ' -f3); \
	      printf 'CONTEXTS %-3s headers %-5s %-11s %-12s walk_bytes_per_cycle %s\n' \
	        "$$n" "$$h" "$$name" "$${verdict:-no log}" "$${rate:-none}"; \
	      if [ "$$verdict" != "BENCH PASS" ] || [ -z "$$rate" ]; then failed=$$((failed + 1)); fi; \
	      case $$name in \
	        committed) committed=$${rate:-none};; \
	        records_*) records="$$records $$rate";; \
	        *) rates="$$rates $$rate";; \
	      esac; \
	    done; \
	    for kind in patterns records; do \
	      if [ $$kind = patterns ]; then list=$$rates; else list=$$records; fi; \
	      echo $$list | tr ' ' '\n' | awk -v n=$$n -v h=$$h -v kind=$$kind -v committed=$$committed \
	        'NF { count++; sum += $$1; if (count == 1 || $$1 < low) low = $$1; if (count == 1 || $$1 > high) high = $$1 } \
	         END { printf "CONTEXTS %-3s headers %-5s %d tables from %s: min %.3f max %.3f mean %.4f, committed table %s\n", \
	               n, h, count, kind, low, high, count ? sum / count : 0, committed }'; \
	    done; \
	  done; \
	done; \
	printf '%d runs without a figure or BENCH PASS\n' "$$failed"; \
	[ $$failed -eq 0 ]
