# Scan shift simulation of each level's netlist (Icarus on the kit's cell models)

STAGE ?= final
SCAN_BUILD := build/scan
SCAN_TIMEOUT := 6h
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
  SEQ_RVT_TT_220101,$(SCAN_KIT)/asap7sc7p5t_$(group).v) tb/scan_cells.v $(wildcard tb/models/*.v)

.PHONY: scan-sim scan-sim-dfa_walker scan-sim-dfa_front scan-sim-dfa_top

scan-sim: scan-sim-dfa_walker scan-sim-dfa_front scan-sim-dfa_top

# Netlist of a level's database at STAGE. The kit has Verilog models of its RVT
# cells only, and a cell has the same function in every threshold flavour, so
# cells take their RVT names, except scan flops, which go to tb/scan_cells.v.
# The database is never built from here, because its stage belongs to the flow.
scan_netlist = { test -f build/$(1)/$(STAGE).odb || { echo "scan-sim: build/$(1)/$(STAGE).odb does not exist"; exit 1; }; \
  SCAN_DB=build/$(1)/$(STAGE).odb SCAN_NETLIST=$(2).written $(OPENROAD) -no_init -no_splash -exit -threads 1 \
  -log $(2).log tb/scan_netlist.tcl > /dev/null || exit 1; \
  sed -E -e '/^ *SDF/ s/^( *SDF[A-Za-z0-9]+_ASAP7_75t_)(SL|R) /\1L /' \
  -e '/^ *SDF/! s/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(2).written > $(2) && rm $(2).written; }

# SCAN_FAULT=si or se ties one flop's SI or SE low in the level's own netlist,
# so that the run must fail
define scan_rules
.PHONY: scan-sim-$(1)
scan-sim-$(1): SCAN_RUN = $(SCAN_BUILD)/$(1)/$(STAGE)$(if $(SCAN_FAULT),.fault_$(SCAN_FAULT))
scan-sim-$(1): tb/scan_netlist.tcl tb/scan_chains.py tb/scan_fault.py tb/scan_tb.sv $(SCAN_MODELS)
	@rm -rf $$(SCAN_RUN)
	@mkdir -p $$(SCAN_RUN)
	@$(foreach level,$(1) $(2),$(call scan_netlist,$(level),$$(SCAN_RUN)/$(level).v) &&) true
	$(if $(SCAN_FAULT),python3 tb/scan_fault.py $(SCAN_FAULT) $$(SCAN_RUN)/$(1).v $$(SCAN_RUN)/$(1).v)
	python3 tb/scan_chains.py $$(SCAN_RUN)/$(1).v --top $(1) --out $$(SCAN_RUN) --models $(SCAN_MODELS) \
	  $(foreach partition,$(2),--partition $$(SCAN_RUN)/$(partition).v)
	iverilog -g2012 -Wno-timescale -s scan_tb -I $$(SCAN_RUN) -o $$(SCAN_RUN)/scan.vvp tb/scan_tb.sv \
	  $$(SCAN_RUN)/scan_harness.sv $(foreach level,$(1) $(2),$$(SCAN_RUN)/$(level).v) $(SCAN_MODELS) \
	  > $$(SCAN_RUN)/iverilog.log 2>&1 || { tail -n 20 $$(SCAN_RUN)/iverilog.log; exit 1; }
	@start=$$$$(date +%s); \
	timeout $(SCAN_TIMEOUT) vvp -n $$(SCAN_RUN)/scan.vvp > $$(SCAN_RUN)/scan.log 2>&1; status=$$$$?; \
	echo "vvp exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" >> $$(SCAN_RUN)/scan.log; \
	grep -E '^(SCAN|vvp)' $$(SCAN_RUN)/scan.log; \
	[ $$$$status -eq 0 ] && grep -q '^SCAN PASS' $$(SCAN_RUN)/scan.log
endef
$(eval $(call scan_rules,dfa_walker,))
$(eval $(call scan_rules,dfa_front,))
$(eval $(call scan_rules,dfa_top,dfa_front dfa_walker))
