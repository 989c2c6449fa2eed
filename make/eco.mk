# Release 1.2: the error monitor as a functional ECO on release 1.1's routed database. The patches in eco/
# are applied to a copy of the sources, the copy is synthesized by the unchanged script, and the ECO
# script edits the final database of $(BASE_BUILD). The patched design's build tree, $(ECO_XPIC), is laid
# out like $(BASE_BUILD), so that the finishing steps and the own checks run on it with BUILD set to it.

BASE_BUILD = build/xpic
BASE_RESULTS = $(shell mkdir -p $(BASE_BUILD) && cd $(BASE_BUILD) && pwd -P)/orfs/results/ihp-sg13g2/xpic/base
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_XPIC = $(ECO_BUILD)/xpic
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# a make whose BUILD is the ECO's tree synthesizes the patched copy
ifeq ($(BUILD),$(ECO_XPIC))
FILE_LIST = $(ECO_BUILD)/files.f
endif
ECO_SOURCES = design.json $(shell git ls-files rtl tb model tests/cases 2>/dev/null)

.PHONY: eco-src eco-synth eco-compare

# patched copy, its design description and file list
eco-src: $(ECO_BUILD)/design.json
$(ECO_BUILD)/stamps/src: FORCE
	@scripts/stamp.sh $@ $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; patch -d $(ECO_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC) --design $@ --files $(ECO_BUILD)/files.f

# synthesis of the copy by the unchanged script
# (in a make whose BUILD is the ECO's tree, the Makefile's own synthesis rule stands for it)
eco-synth: $(ECO_XPIC)/synth/xpic.v
ifneq ($(BUILD),$(ECO_XPIC))
$(ECO_XPIC)/synth/xpic.v: $(ECO_BUILD)/design.json FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO_XPIC) FILE_LIST=$(ECO_BUILD)/files.f synth
endif

# Register-by-register comparison of release 1.1's routed netlist, in its functional form, with the
# patched synthesis, and the cones to copy. Old nets are reused under their names in the layout, so the
# comparison reads the layout's own netlist, whose nets the flow has buffered and renamed.
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_COMPARE = python3 scripts/eco_compare.py $(addprefix --liberty ,$(ECO_LIBERTY))
eco-compare: $(ECO_BUILD)/compare/patch.txt
$(ECO_BUILD)/stamps/compare: $(ECO_XPIC)/synth/xpic.v $(BASE_BUILD)/final/xpic.gds FORCE
	@scripts/stamp.sh $@ $(BASE_BUILD)/final/xpic.v $(ECO_XPIC)/synth/xpic.v scripts/eco_compare.py \
	    scripts/eco_layout_netlist.py
$(ECO_BUILD)/compare/patch.txt: $(ECO_BUILD)/stamps/compare
	mkdir -p $(ECO_BUILD)/compare
	python3 scripts/eco_layout_netlist.py $(BASE_BUILD)/final/xpic.v -o $(ECO_BUILD)/compare/layout.v
	$(ECO_COMPARE) $(ECO_BUILD)/compare/layout.v $(ECO_XPIC)/synth/xpic.v --out $(ECO_BUILD)/compare
	head -n 24 $(ECO_BUILD)/compare/registers.txt

# The ECO stage on release 1.1's final database, then the flow's own finishing steps on its result
REAL_ECO_XPIC = $(shell mkdir -p $(ECO_XPIC) && cd $(ECO_XPIC) && pwd -P)
ECO_RESULTS = $(REAL_ECO_XPIC)/orfs/results/ihp-sg13g2/xpic/base
ECO_ORFS = $(ORFS) WORK_HOME=$(REAL_ECO_XPIC)/orfs XPIC_NETLIST=$(REAL_ECO_XPIC)/synth/xpic.v

.PHONY: eco eco-layout
eco: $(ECO_XPIC)/final/xpic.gds
eco-layout: $(ECO_XPIC)/route/xpic.odb
$(ECO_BUILD)/stamps/layout: $(ECO_BUILD)/compare/patch.txt $(BASE_BUILD)/final/xpic.gds FORCE
	@scripts/stamp.sh $@ $(ECO_BUILD)/compare/patch.txt $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc \
	    flow/eco.tcl $(FLOW_COMMON) flow/modes.tcl flow/pre_global_route.tcl constraints/xpic_shift.sdc
$(ECO_XPIC)/route/xpic.odb: $(ECO_BUILD)/stamps/layout
	mkdir -p $(ECO_RESULTS) $(ECO_XPIC)/route
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	set -a && . $(BASE_BUILD)/synth/outline.env && set +a && ECO_PATCH=$(CURDIR)/$(ECO_BUILD)/compare/patch.txt \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco > $(ECO_XPIC)/route/eco.log 2>&1
	grep '^eco.tcl: ' $(ECO_XPIC)/route/eco.log
	@test -f $(ECO_RESULTS)/5_route.odb || { tail -n 20 $(ECO_XPIC)/route/eco.log; exit 1; }
	cp $(ECO_RESULTS)/5_eco_start.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/5_route.odb $@

$(ECO_XPIC)/final/xpic.gds: $(ECO_XPIC)/route/xpic.odb
	mkdir -p $(ECO_XPIC)/final
	rm -f $(ECO_RESULTS)/6_*
	set -a && . $(BASE_BUILD)/synth/outline.env && set +a && $(ECO_ORFS) do-finish do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_XPIC)/final/xpic.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_XPIC)/final/xpic.v
	cp $(ECO_RESULTS)/6_final.gds $@

eco-fill: $(ECO_XPIC)/final/xpic.gds
	$(MAKE) --no-print-directory BUILD=$(ECO_XPIC) fill

# The own checks on the ECO'd layout: its netlists, its power runs and its own sign-off run. The floorplan
# is release 1.1's, which the [frozen] table holds, so its check reads the placed DEF of release 1.1.
ECO_CHECK_VARS = BUILD=$(ECO_XPIC) SIGNOFF_OUT=build/signoff/xpic_monitor POWER_RUNS=build/signoff/monitor \
    POWER_CONFIG=signoff/xpic_monitor.toml SCAN_SHIFT_DEF=$(ECO_XPIC)/final/xpic.def \
    CHECK_FLOORPLAN_DEF=$(BASE_BUILD)/place/xpic.def XSTATE_FILE_LIST=$(ECO_BUILD)/files.f
.PHONY: eco-fill eco-own-checks
eco-own-checks:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) own-checks

# the patched design and testbench alone, as CI runs them
.PHONY: eco-bench test-eco-compare
eco-bench: $(ECO_BUILD)/design.json
	signoff run signoff/xpic_monitor.toml --only design,bench -j $(SIGNOFF_CORES) --out $(ECO_BUILD)/signoff/bench

# the comparison on its small cases, bad ones among them
test-eco-compare:
	scripts/test_eco_compare.sh

# The [frozen] table of the ECO's sign-off lists the gates that the ECO stage removed. It is committed, so
# that a change of the ECO shows up as a failure of sign-off's frozen check until it is written again.
.PHONY: eco-frozen
eco-frozen: $(ECO_XPIC)/route/xpic.odb
	python3 scripts/eco_frozen.py $(REAL_ECO_XPIC)/orfs/reports/ihp-sg13g2/xpic/base/eco_removed.txt \
	    -o signoff/xpic_monitor_frozen.toml

# The ECO'd netlist, in its functional form, against the patched synthesis: no register may be new or
# changed any more. Sign-off's equiv check then proves it.
.PHONY: eco-check
eco-check: $(ECO_XPIC)/final/xpic.gds
	mkdir -p $(ECO_BUILD)/check
	python3 scripts/eco_layout_netlist.py $(ECO_XPIC)/final/xpic.v -o $(ECO_BUILD)/check/layout.v
	$(ECO_COMPARE) $(ECO_BUILD)/check/layout.v $(ECO_XPIC)/synth/xpic.v --out $(ECO_BUILD)/check \
	    | tee $(ECO_BUILD)/check/compare.log
	grep -q '^eco_compare: 0 new, 0 changed,' $(ECO_BUILD)/check/compare.log

# the functional netlist of a layout, on spoiled ones
.PHONY: test-eco-layout-netlist
test-eco-layout-netlist:
	$(call EXPECT_FAILURES,tests/cases/eco_layout_netlist/*.v,python3 scripts/eco_layout_netlist.py -o /dev/null)
