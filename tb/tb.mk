# Testbench simulations of dfa_top (Verilator runs, CONTEXTS variants, Icarus X check)

TB_BUILD := build/tb
TB_RUNS := workload latency resets chain_burst bounds front_full flush register_reset table_writes continuations sram_rewrite disabled_profile
TB_PERIOD_NS := 1.111
TB_CONTEXTS := 5 6 10
FLOW_HOME ?= /opt/orfs/flow

# The clock gate wrapper instantiates the kit's ICG cell. Verilator runs about three
# times faster on a behavioural latch model of it than on the kit's UDP model, so we
# write one here; Icarus takes the kit's model.
TB_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_CELLS := $(TB_BUILD)/cells/clock_gate_cell.sv
TB_MODELS := $(wildcard tb/models/*.v)
TB_RTL := rtl/dfa_pkg.sv $(filter-out rtl/dfa_pkg.sv,$(wildcard rtl/*.sv))
TB_CASES := $(wildcard tests/cases/*/expected.hex)
TB_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -Itb -j 4
TB_FRONT_RTL := rtl/dfa_pkg.sv rtl/dfa_front.sv $(wildcard rtl/front_*.sv) rtl/sram_64x256.sv \
  rtl/clock_gate.sv rtl/sync_cell.sv

.PHONY: sim sim-front sim-contexts xcheck tb-cases

$(TB_CELLS):
	@mkdir -p $(dir $@)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latch;' '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' 'endmodule' > $@

# Regenerate the case folders from the reference model
tb-cases:
	python3 tests/cases/generate.py

$(TB_BUILD)/rtl/Vdfa_tb: $(TB_RTL) $(TB_MODELS) $(TB_CELLS) tb/dfa_tb.sv tb/case_files.svh
	@mkdir -p $(TB_BUILD)/rtl
	$(TB_VERILATOR) --top-module dfa_tb -Mdir $(TB_BUILD)/rtl/obj -o ../Vdfa_tb \
	  $(TB_RTL) $(TB_MODELS) $(TB_CELLS) tb/dfa_tb.sv > $(TB_BUILD)/rtl/build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/rtl/build.log; exit 1; }

# Every bench run; a run passes when its last line before Verilator's report is BENCH PASS
sim: $(TB_BUILD)/rtl/Vdfa_tb $(TB_CASES)
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/rtl/Vdfa_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/rtl/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -v '^- ' $(TB_BUILD)/rtl/$$run.log | tail -n 1); \
	  figures=$$(grep '^FIGURE' $(TB_BUILD)/rtl/$$run.log | grep -v _ns | cut -d' ' -f2- | tr '\n' ' '); \
	  printf '%-16s %-12s %6.2f s  %s\n' "$$run" "$$verdict" "$$seconds" "$$figures"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	printf 'all runs %.2f s, %d failed\n' "$$total" "$$failed"; \
	[ $$failed -eq 0 ]

# The front partition alone, its east port checked beat by beat (sign-off runs it as
# an extra bench of the front)
$(TB_BUILD)/front/Vfront_tb: $(TB_FRONT_RTL) $(TB_MODELS) $(TB_CELLS) tb/front_tb.sv tb/case_files.svh
	@mkdir -p $(TB_BUILD)/front
	$(TB_VERILATOR) --top-module front_tb -Mdir $(TB_BUILD)/front/obj -o ../Vfront_tb \
	  $(TB_FRONT_RTL) $(TB_MODELS) $(TB_CELLS) tb/front_tb.sv > $(TB_BUILD)/front/build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/front/build.log; exit 1; }

sim-front: $(TB_BUILD)/front/Vfront_tb tests/cases/front_beats/beats.hex
	@$(TB_BUILD)/front/Vfront_tb +test=front_beats +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/front/front_beats.log 2>&1; \
	verdict=$$(grep -v '^- ' $(TB_BUILD)/front/front_beats.log | tail -n 1); \
	printf '%-16s %s\n' front_beats "$$verdict"; \
	[ "$$verdict" = "BENCH PASS" ]

# Sustained workload with CONTEXTS changed in a copy of the package
$(TB_BUILD)/contexts_%/Vdfa_tb: $(TB_RTL) $(TB_MODELS) $(TB_CELLS) tb/dfa_tb.sv tb/case_files.svh
	@mkdir -p $(TB_BUILD)/contexts_$*
	sed -E 's/(parameter int CONTEXTS = )[0-9]+;/\1$*;/' rtl/dfa_pkg.sv > $(TB_BUILD)/contexts_$*/dfa_pkg.sv
	grep -q 'parameter int CONTEXTS = $*;' $(TB_BUILD)/contexts_$*/dfa_pkg.sv
	$(TB_VERILATOR) --top-module dfa_tb -Mdir $(TB_BUILD)/contexts_$*/obj -o ../Vdfa_tb $(TB_BUILD)/contexts_$*/dfa_pkg.sv \
	  $(filter-out rtl/dfa_pkg.sv,$(TB_RTL)) $(TB_MODELS) $(TB_CELLS) tb/dfa_tb.sv \
	  > $(TB_BUILD)/contexts_$*/build.log 2>&1 || { tail -n 40 $(TB_BUILD)/contexts_$*/build.log; exit 1; }

# The workload must keep 4.0 bytes a cycle at every CONTEXTS, and the chain burst fills
# every context of the variant
sim-contexts: $(foreach n,$(TB_CONTEXTS),$(TB_BUILD)/contexts_$(n)/Vdfa_tb)
	@failed=0; \
	for n in $(TB_CONTEXTS); do \
	  for run in workload chain_burst; do \
	    $(TB_BUILD)/contexts_$$n/Vdfa_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/contexts_$$n/$$run.log 2>&1; \
	    verdict=$$(grep -v '^- ' $(TB_BUILD)/contexts_$$n/$$run.log | tail -n 1); \
	    printf 'CONTEXTS %-3s %-12s %-12s' "$$n" "$$run" "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	    if [ $$run = workload ]; then \
	      rate=$$(grep '^FIGURE walk_bytes_per_cycle ' $(TB_BUILD)/contexts_$$n/$$run.log | cut -d' ' -f3); \
	      printf ' walk_bytes_per_cycle %s' "$${rate:-none}"; \
	      if ! echo "$${rate:-0} >= 4.0" | bc -l | grep -q 1; then \
	        printf ', below 4.0'; failed=$$((failed + 1)); \
	      fi; \
	    fi; \
	    printf '\n'; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# Four-state simulation on a Verilog netlist of the RTL, because Icarus cannot read
# every SystemVerilog construct of the RTL; the SRAMs and the clock gate cell stay
# black boxes there and take their simulation models here
$(TB_BUILD)/xcheck/dfa_top_rtl.v: $(TB_RTL) $(TB_MODELS)
	@mkdir -p $(TB_BUILD)/xcheck
	printf '(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule\n' \
	  > $(TB_BUILD)/xcheck/cell_boxes.v
	yosys -q -l $(TB_BUILD)/xcheck/yosys.log -p "read_verilog -lib $(TB_BUILD)/xcheck/cell_boxes.v $(TB_MODELS); \
	  read_slang $(TB_RTL) --top dfa_top; hierarchy -top dfa_top; proc; write_verilog -noattr $@"

xcheck: $(TB_BUILD)/xcheck/dfa_top_rtl.v tb/dfa_xcheck_tb.sv
	iverilog -g2012 -o $(TB_BUILD)/xcheck/xcheck.vvp -s dfa_xcheck_tb tb/dfa_xcheck_tb.sv \
	  $(TB_BUILD)/xcheck/dfa_top_rtl.v $(TB_MODELS) $(TB_KIT_CELLS) 2> $(TB_BUILD)/xcheck/iverilog.log \
	  || { cat $(TB_BUILD)/xcheck/iverilog.log; exit 1; }
	vvp -n $(TB_BUILD)/xcheck/xcheck.vvp > $(TB_BUILD)/xcheck/xcheck.log 2>&1 || true
	@grep XCHECK $(TB_BUILD)/xcheck/xcheck.log | tail -n 20
	@grep -q '^XCHECK PASS' $(TB_BUILD)/xcheck/xcheck.log
