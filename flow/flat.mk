# Flat timing of the assembled strip and the clock reports, outside CI.
# FLAT_STAGE names the databases. Any stage before final gives a development
# run, whose netlists and estimated parasitics are exported here.
FLAT_STAGE ?= final
FLAT_THREADS ?= 4
STA ?= sta
FLAT_LEVELS := dfa_top dfa_front dfa_walker
FLAT_SESSIONS := $(foreach level,$(FLAT_LEVELS),$(foreach mode,func shift,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))

ifeq ($(FLAT_STAGE),final)
FLAT_DIR := build/flat
FLAT_NETLIST ?= build/%/final.v
FLAT_SPEF ?= build/signoff/%.full/parasitics/CORNER.spef
FLAT_EXPORTS :=
else
FLAT_DIR := build/flat/$(FLAT_STAGE)
FLAT_NETLIST := $(FLAT_DIR)/%.v
FLAT_SPEF := $(FLAT_DIR)/%.spef
FLAT_EXPORTS := $(foreach level,$(FLAT_LEVELS),$(FLAT_DIR)/$(level).v)
endif
CLOCK_STAGE ?= $(FLAT_STAGE)
CLOCK_LEVELS ?= $(FLAT_LEVELS)

.PHONY: flat-timing clock-report

flat-timing: $(FLAT_DIR)/budgets_table.csv

$(FLAT_DIR)/budgets_table.csv: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).ports.tsv) flow/flat_timing.py
	python3 flow/flat_timing.py budgets $(FLAT_DIR)

$(FLAT_DIR)/groups.tsv: constraints/dfa_front_budgets.sdc constraints/dfa_walker_budgets.sdc flow/flat_timing.py
	@mkdir -p $(@D)
	python3 flow/flat_timing.py groups $@

# One sta session for each level, mode and corner, named LEVEL_MODE_CORNER
$(FLAT_DIR)/%.ports.tsv: FORCE $(FLAT_DIR)/groups.tsv $(FLAT_EXPORTS) flow/flat_timing.tcl
	FLAT_LEVEL=$(subst $() ,_,$(wordlist 1,2,$(subst _, ,$*))) FLAT_MODE=$(word 3,$(subst _, ,$*)) \
	  FLAT_CORNER=$(word 4,$(subst _, ,$*)) FLAT_STAGE=$(FLAT_STAGE) FLAT_OUT=$(FLAT_DIR) \
	  FLAT_NETLIST=$(FLAT_NETLIST) FLAT_SPEF=$(FLAT_SPEF) FLAT_GROUPS=$(FLAT_DIR)/groups.tsv \
	  $(STA) -no_init -exit flow/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || { tail -3 $(FLAT_DIR)/$*.log; exit 1; }

# Netlist and estimated parasitics of a level, for development runs. The
# database is read as it stands, because naming it as a prerequisite would
# let make rebuild the level's flow.
$(FLAT_DIR)/%.v $(FLAT_DIR)/%.spef &: FORCE flow/flat_export.tcl
	LEVEL=$* THREADS=$(FLAT_THREADS) FLAT_EXPORT_STAGE=$(FLAT_STAGE) FLAT_EXPORT_DIR=$(FLAT_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit -log $(FLAT_DIR)/export_$*.log flow/flat_export.tcl

# Each level's own tree at both corners, then the links as flat timing saw them
clock-report: $(foreach level,$(CLOCK_LEVELS),$(foreach corner,SS FF,$(FLAT_DIR)/clocks_$(level)_$(corner).tsv)) \
  $(FLAT_DIR)/dfa_top_func_SS.ports.tsv $(FLAT_DIR)/dfa_top_func_FF.ports.tsv
	python3 flow/flat_timing.py clocks $(FLAT_DIR) --levels $(CLOCK_LEVELS)

$(FLAT_DIR)/clocks_%.tsv: FORCE flow/clock_report.tcl
	LEVEL=$(subst $() ,_,$(wordlist 1,2,$(subst _, ,$*))) CLOCK_CORNER=$(word 3,$(subst _, ,$*)) \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_OUT=$(FLAT_DIR) CLOCK_SPEF=$(FLAT_SPEF) THREADS=$(FLAT_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -log $(FLAT_DIR)/clocks_$*.log flow/clock_report.tcl
