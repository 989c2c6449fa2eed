# Fill of the routed block over the L: Activ, GatPoly and TopMetal1 by the kit's filler script,
# Metal1 to Metal5 by the kit's fill rules
FILL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_KIT_SCRIPTS = $(FILL_KIT)/tech/scripts/filler.py $(FILL_KIT)/tech/macros/sg13g2_filler_ActGatP.lym \
    $(FILL_KIT)/tech/macros/sg13g2_filler_TopMetal.lym $(FILL_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
FILL_ARGS = --outline $(BUILD)/synth/outline.env --macro RM_IHPSG13_2P_256x32_c2_bm_bist

.PHONY: fill test-fill

$(STAMPS)/fill: $(BUILD)/final/xpic.gds FORCE
	@scripts/stamp.sh $@ $(BUILD)/final/xpic.gds $(BUILD)/synth/outline.env scripts/fill.py $(FILL_KIT_SCRIPTS)

fill: $(BUILD)/final/xpic_filled.gds
$(BUILD)/final/xpic_filled.gds: $(STAMPS)/fill
	mkdir -p $(BUILD)/fill
	python3 scripts/fill.py $(BUILD)/final/xpic.gds $@.part $(FILL_ARGS) --work $(BUILD)/fill \
	    > $(BUILD)/fill/fill.log 2>&1 || { tail -n 20 $(BUILD)/fill/fill.log; exit 1; }
	grep '^fill: ' $(BUILD)/fill/fill.log
	mv $@.part $@

# each case adds fill where none may be, and the stage's check must refuse it
test-fill: $(BUILD)/final/xpic_filled.gds
	@cases="$(wildcard tests/cases/fill/*.shapes)"; [ -n "$$cases" ] || { echo "no bad-input cases"; exit 1; }; \
	failed=0; for case in $$cases; do \
	    scripts/expect_failure.sh "$${case%.*}.expect" python3 scripts/fill.py $< --check $(FILL_ARGS) \
	        --spoil "$$case" || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# wire capacitance, setup and hold without and with the fill, the fill taken as grounded, and the
# worst slacks with the fill held to their targets (scripts/fill_rc.py)
FILL_RC = $(BUILD)/fill/rc
FILL_RC_CORNERS = slow_1p08V_125C:1.12 fast_1p32V_m40C:0.88
.PHONY: fill-rc test-fill-rc
fill-rc: $(BUILD)/final/xpic_filled.gds
	mkdir -p $(FILL_RC)
	rm -f $(FILL_RC)/*.log
	python3 scripts/fill.py $< --check $(FILL_ARGS) --boxes $(FILL_RC)/fill.txt > $(FILL_RC)/check.log
	: > $(FILL_RC)/none.txt
	$(foreach corner,$(FILL_RC_CORNERS),for run in none fill; do \
	    out=$(FILL_RC)/$${run}_$(word 1,$(subst :, ,$(corner))); \
	    FILL_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(LEFS)" FILL_DEF=$(BUILD)/final/xpic.def \
	    FILL_BOXES=$(FILL_RC)/$$run.txt FILL_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	    FILL_LIBS="$(VIEW_LIBS_$(word 1,$(subst :, ,$(corner))))" FILL_CAP_SCALE=$(word 2,$(subst :, ,$(corner))) \
	    FILL_SDC=constraints/xpic_func.sdc FILL_OUT=$$out \
	    openroad -no_splash -threads 1 -exit flow/fill_rc.tcl > $$out.log 2>&1 || { tail $$out.log; exit 1; }; \
	    awk -v run=$$run '/^\*D_NET/ { total += $$3 } END { printf "%s: wire capacitance %.1f pF (nominal)\n", run, total }' $$out.raw; \
	    grep -H '^worst' $$out.log; \
	done && ) true
	python3 scripts/fill_rc.py $(FILL_RC)

# each case is a folder of session logs of the runs with the fill, one of them spoiled
test-fill-rc:
	$(call EXPECT_FAILURES,$(patsubst %/,%,$(wildcard tests/cases/fill_rc/*/)),python3 scripts/fill_rc.py)

# each layer's density over the L, and its least and greatest share in the kit's 800 um windows, each
# window counted over its part of the L
.PHONY: fill-densities
fill-densities: $(BUILD)/final/xpic_filled.gds
	python3 scripts/fill.py $< --check --densities $(FILL_ARGS) | tee $(BUILD)/fill/densities.txt
