# xpic: testbench, synthesis, layout to GDS and sign-off. Every stage is redone when the content of its inputs changes.

NUM_CORES = 8
# empty builds the RTL's own LMS_LANES; 2 or 4 overrides it
LMS_LANES =
FILE_LIST = rtl/files.f
BUILD = build/xpic
REAL_BUILD = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
STAMPS = $(BUILD)/stamps
export QT_QPA_PLATFORM = offscreen
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/flow.mk
-include tools/checks.mk
# targets of single checks and reports, one file each
include $(sort $(wildcard make/*.mk))

RTL_FILES = $(shell sed -e 's|//.*||; s|#.*||' $(FILE_LIST))
ORFS_RESULTS = $(REAL_BUILD)/orfs/results/ihp-sg13g2/xpic/base
FLOW_COMMON = flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/checks.tcl constraints/xpic_func.sdc
FLOORPLAN_SCRIPTS = flow/pins.tcl flow/floorplan.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl \
    flow/floorplan_checks.tcl
PLACE_SCRIPTS = flow/scan_chains.tcl flow/pin_edge.tcl flow/place_finish.tcl
LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: all bench bench-sim synth floorplan place cts grt route gds signoff equivalence early check-floorplan \
    test-check-floorplan test-flow-checks picture ci clean FORCE
all: place

# stamps
$(STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ $(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/flow.mk constraints/xpic_func.sdc \
	    =LMS_LANES=$(LMS_LANES)
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@scripts/stamp.sh $@ $(STAMPS)/synth scripts/outline.py flow/outline.env $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS)
$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	@scripts/stamp.sh $@ $(STAMPS)/floorplan $(PLACE_SCRIPTS)
$(STAMPS)/cts: $(STAMPS)/place FORCE
	@scripts/stamp.sh $@ $(STAMPS)/place flow/pre_cts.tcl flow/post_cts.tcl flow/clock_branches.tcl \
	    flow/post_cts_shift.tcl flow/modes.tcl \
	    constraints/xpic_func.sdc constraints/xpic_shift.sdc
$(STAMPS)/grt: $(STAMPS)/cts FORCE
	@scripts/stamp.sh $@ $(STAMPS)/cts flow/pre_global_route.tcl flow/post_global_route.tcl
$(STAMPS)/route: $(STAMPS)/grt FORCE
	@scripts/stamp.sh $@ $(STAMPS)/grt tools/post_route.tcl flow/route_skew.tcl flow/clock_branches.tcl
$(STAMPS)/gds: $(STAMPS)/route FORCE
	@scripts/stamp.sh $@ $(STAMPS)/route

# synthesis
synth: $(BUILD)/synth/xpic.v
$(BUILD)/synth/xpic.v: $(STAMPS)/synth
	$(SYNTHESIZE)
	scripts/outline.py $@ $(LEFS) --frozen flow/outline.env > $(BUILD)/synth/outline.env
	cat $(BUILD)/synth/outline.env

equivalence: $(BUILD)/equivalence/passed
$(BUILD)/equivalence/passed: $(BUILD)/synth/xpic.v
	$(EQUIVALENCE)
	touch $@

# floorplan: outline, pins, notch, scan flops, SRAMs, ties, power grid
floorplan: $(BUILD)/floorplan/xpic.odb
$(BUILD)/floorplan/xpic.odb: $(STAMPS)/floorplan $(BUILD)/synth/xpic.v
	mkdir -p $(ORFS_RESULTS) $(BUILD)/floorplan
	rm -f $(ORFS_RESULTS)/[1-9]_*
	cp $(BUILD)/synth/xpic.v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/xpic_func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	set -a && . $(BUILD)/synth/outline.env && set +a && $(ORFS) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

# placement: scan chains, global and detailed placement, the placed DEF
place: $(BUILD)/place/xpic.def
$(BUILD)/place/xpic.def: $(STAMPS)/place $(BUILD)/floorplan/xpic.odb
	mkdir -p $(BUILD)/place
	rm -f $(ORFS_RESULTS)/3_*
	set -a && . $(BUILD)/synth/outline.env && set +a && $(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $(BUILD)/place/xpic.odb

# clock tree, constraints read again against it, repair
cts: $(BUILD)/cts/xpic.def
$(BUILD)/cts/xpic.def: $(STAMPS)/cts $(BUILD)/place/xpic.def
	mkdir -p $(BUILD)/cts
	rm -f $(ORFS_RESULTS)/4_*
	set -a && . $(BUILD)/synth/outline.env && set +a && $(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(BUILD)/cts/xpic.odb
	$(call WRITE_DEF,$(REAL_BUILD)/cts/xpic.odb,$(REAL_BUILD)/cts/xpic.def)

# global routing: layer capacities, repair on global routes, antenna diodes
grt: $(BUILD)/grt/xpic.odb
$(BUILD)/grt/xpic.odb: $(STAMPS)/grt $(BUILD)/cts/xpic.def
	mkdir -p $(BUILD)/grt
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	set -a && . $(BUILD)/synth/outline.env && set +a && $(ORFS) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

# detailed routing, antenna repair and fill cells
route: $(BUILD)/route/xpic.def
$(BUILD)/route/xpic.def: $(STAMPS)/route $(BUILD)/grt/xpic.odb
	mkdir -p $(BUILD)/route
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	set -a && . $(BUILD)/synth/outline.env && set +a && $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(BUILD)/route/xpic.odb
	$(call WRITE_DEF,$(REAL_BUILD)/route/xpic.odb,$(REAL_BUILD)/route/xpic.def)

# final database, DEF and netlist, then the GDS merged with the SRAMs'
gds: $(BUILD)/final/xpic.gds
$(BUILD)/final/xpic.gds: $(STAMPS)/gds $(BUILD)/route/xpic.def
	mkdir -p $(BUILD)/final
	rm -f $(ORFS_RESULTS)/6_*
	set -a && . $(BUILD)/synth/outline.env && set +a && $(ORFS) do-finish do-gds
	cp $(ORFS_RESULTS)/6_final.def $(ORFS_RESULTS)/6_final.v $(BUILD)/final/
	mv $(BUILD)/final/6_final.def $(BUILD)/final/xpic.def
	mv $(BUILD)/final/6_final.v $(BUILD)/final/xpic.v
	cp $(ORFS_RESULTS)/6_final.gds $@

early: $(BUILD)/place/xpic.def
	signoff run signoff/xpic.toml --early $<

# Sign-off and the own checks, each run whatever the others give. The power runs and views come first,
# because sign-off holds the committed views to the ones just built. SIGNOFF_ARGS can add --record after
# a change that moves the recorded figures.
SIGNOFF_ARGS =
OWN_CHECKS_FIRST = power-ratios views
signoff: $(BUILD)/final/xpic_filled.gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks OWN_CHECK_LIST="$(OWN_CHECKS_FIRST)" || status=1; \
	signoff run signoff/xpic.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECK_LIST="$(filter-out $(OWN_CHECKS_FIRST),$(OWN_CHECKS))" || status=1; \
	exit $$status

check-floorplan: $(BUILD)/place/xpic.def
	python3 scripts/check_floorplan.py $< $(BUILD)/synth/outline.env

test-check-floorplan: $(BUILD)/place/xpic.def
	scripts/test_check_floorplan.sh $< $(BUILD)/synth/outline.env

test-flow-checks: $(BUILD)/place/xpic.def
	$(TEST_FLOW_CHECKS)

# picture of the routed block, 2.5 um a pixel, its colours cut to keep the committed file small
picture: doc/xpic_layout.png
doc/xpic_layout.png: $(BUILD)/final/xpic.gds scripts/picture.tcl
	XPIC_DEF=$(BUILD)/final/xpic.def XPIC_PNG=$(REAL_BUILD)/final/xpic.png openroad -exit scripts/picture.tcl \
	    > $(BUILD)/final/picture.log 2>&1
	convert $(BUILD)/final/xpic.png -colors 48 -define png:compression-level=9 \
	    -set comment "generated by make picture (scripts/picture.tcl) from the routed DEF" $@

# testbench: the sign-off command's lock, design, bench, coverage and mutant checks, then the runs in the simulator
SIGNOFF_CORES = 8
bench:
	signoff run signoff/xpic.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bench

bench-sim:
	$(BENCH_SIM)

ci: bench bench-sim unit test-unit-mutants equivalence place check-floorplan test-check-floorplan test-flow-checks early

clean:
	rm -rf $(BUILD)

# hand-off views of the routed block, each step timed into times.txt. The power reports come from the
# runs of make power-ratios, which this target never starts.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
VIEW_LIBS_slow_1p08V_125C = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEW_SRAM)_slow_1p08V_125C.lib
VIEW_LIBS_typ_1p20V_25C = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEW_SRAM)_typ_1p20V_25C.lib
# the SRAM's fast view is characterized at -55 C
VIEW_LIBS_fast_1p32V_m40C = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEW_SRAM)_fast_1p32V_m55C.lib
POWER_RUNS = build/signoff
VIEW_STEP = scripts/views_step.sh $(VIEWS)/times.txt

include tools/views.mk

.PHONY: views
views: $(BUILD)/final/xpic_filled.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	$(VIEW_STEP) power $(VIEWS)/logs/power.log \
	    python3 scripts/views_power.py --runs $(POWER_RUNS) --def $(BUILD)/final/xpic.def --out $(VIEWS)
	$(VIEW_STEP) copies $(VIEWS)/logs/copies.log sh -c 'cp $(BUILD)/final/xpic_filled.gds $(VIEWS)/xpic.gds && cp $(BUILD)/final/xpic.v \
	    constraints/xpic_func.sdc constraints/xpic_shift.sdc $(VIEWS)/ && cp $(ORFS_RESULTS)/6_final.spef $(VIEWS)/xpic.spef'
	$(VIEW_STEP) model-constraints $(VIEWS)/logs/model_constraints.log sh -c \
	    'sed "/^set_driving_cell/d" constraints/xpic_func.sdc > $(VIEWS)/work/xpic_func_model.sdc && \
	    ! grep -n set_driving_cell $(VIEWS)/work/xpic_func_model.sdc'
	$(VIEW_STEP) abstract $(VIEWS)/logs/abstract.log $(VIEW_ABSTRACT)
	set -a && . $(BUILD)/synth/outline.env && set +a && $(VIEW_STEP) lef $(VIEWS)/logs/lef.log \
	    python3 scripts/views_lef.py $(VIEWS)/work/abstract.lef $(VIEW_PLATFORM)/lef/sg13g2_tech.lef \
	    --notch "$$XPIC_NOTCH" -o $(VIEWS)/xpic.lef
	$(VIEW_STEP) lef-check $(VIEWS)/logs/lef_check.log $(VIEW_LEF_CHECK)
	tail -n 1 $(VIEWS)/logs/lef_check.log
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_STEP) liberty-$(corner) $(VIEWS)/logs/liberty_$(corner).log \
	    $(call VIEW_LIBERTY,$(corner)) && ) true
	grep -H '^worst slack' $(VIEWS)/logs/liberty_*.log
	$(VIEW_STEP) headers $(VIEWS)/logs/headers.log \
	    sed -i '/generated-by: /d' $(VIEWS)/xpic.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/xpic_$(corner).lib)
	$(VIEW_STEP) scan-view $(VIEWS)/logs/scan_view.log $(SCAN_VIEW_WRITE)
	$(VIEW_STEP) manifest $(VIEWS)/logs/manifest.log \
	    python3 scripts/views_manifest.py $(VIEWS) $(VIEW_PLATFORM)/sg13g2.lyp
	cat $(VIEWS)/logs/manifest.log
	awk -F '\t' '{ total += $$2 } END { printf "views: %.1f s in all\n", total }' $(VIEWS)/times.txt
