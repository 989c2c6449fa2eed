# Unit testbenches of tb/unit, in the simulator and in Verilator, and the mutants that they must catch

UNIT_BUILD = build/unit
UNIT_BENCHES = $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS = $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
UNIT_VERILATOR = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique

.PHONY: unit unit-sim unit-verilator unit-proof test-unit-proof test-unit-mutants
unit: unit-sim unit-verilator unit-proof test-unit-proof

unit-sim:
	tools/unit_sim.sh --logs $(UNIT_BUILD)/sim

# Each bench is built and run on its own; a run passes only on BENCH PASS as its last line.
unit-verilator:
	@mkdir -p $(UNIT_BUILD)/verilator
	@failed=0; for bench in $(UNIT_BENCHES); do \
	    folder=$(UNIT_BUILD)/verilator/$$bench; \
	    rm -rf $$folder; \
	    if ! $(UNIT_VERILATOR) --Mdir $$folder --top-module $$bench -o bench $(UNIT_MODELS) $(RTL_FILES) \
	        tb/unit/$$bench.sv > $$folder.build.log 2>&1; then \
	        echo "FAIL  $$bench (build, log $$folder.build.log)"; failed=$$((failed + 1)); continue; \
	    fi; \
	    $$folder/bench +verilator+seed+1 > $$folder.log 2>&1; \
	    last=$$(grep -v '^[[:space:]]*$$' $$folder.log | grep -v '^- ' | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$folder.log; then \
	        echo "pass  $$bench"; \
	    else \
	        echo "FAIL  $$bench (log $$folder.log)"; grep ERROR $$folder.log | head -n 5; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$(( $(words $(UNIT_BENCHES)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-unit-mutants:
	tools/unit_mutants.sh --work $(UNIT_BUILD)/mutants

# Bit 0 of a divider's dividend whenever its start is high, with every register and clock gate of the
# estimator cut, so that their outputs and all inputs are free. For the even-symbol divider (0) the
# proof must hold, and for the odd-symbol one (1) it must find a counterexample.
UNIT_PROOF_FILES = tb/unit/clock_gate_box.sv rtl/xpic_clock_gate.sv rtl/xpic_fbm_div.sv rtl/xpic_fbm_lane.sv \
    rtl/xpic_fbm.sv
UNIT_PROOF = yosys -q -l $(UNIT_BUILD)/proof_divider_$(1).log -p 'read_slang $(UNIT_PROOF_FILES) --top xpic_fbm; \
    hierarchy -top xpic_fbm; proc; flatten; delete t:$$*ff* t:$$*latch* t:sg13g2_slgcp_1; \
    sat -verify -set g_divider[$(1)].u_div.start 1 -prove g_divider[$(1)].u_div.dividend[0] 1'

unit-proof:
	@mkdir -p $(UNIT_BUILD)
	$(call UNIT_PROOF,0) > /dev/null
	@grep -q "no model found: SUCCESS" $(UNIT_BUILD)/proof_divider_0.log
	@echo "pass  even-symbol divider: its dividend is odd whenever it starts"

test-unit-proof:
	@mkdir -p $(UNIT_BUILD)
	@if $(call UNIT_PROOF,1) > /dev/null 2>&1; then echo "FAIL  the proof holds for the odd-symbol divider"; exit 1; fi
	@grep -q "model found: FAIL" $(UNIT_BUILD)/proof_divider_1.log || \
	    { echo "FAIL  the odd-symbol divider's proof stopped without a counterexample"; exit 1; }
	@echo "pass  odd-symbol divider: a counterexample found, as expected"
