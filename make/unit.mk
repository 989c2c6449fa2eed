# Unit testbenches of tb/unit, in the simulator and in Verilator, and the mutants that they must catch

UNIT_BUILD = build/unit
UNIT_BENCHES = $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS = $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
UNIT_VERILATOR = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique

.PHONY: unit unit-sim unit-verilator test-unit-mutants
unit: unit-sim unit-verilator

unit-sim:
	tools/unit_poppy.sh --logs $(UNIT_BUILD)/poppy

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
