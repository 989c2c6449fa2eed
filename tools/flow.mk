# Tool commands of the xpic flow: gatesyn synthesizes, laypnr places (as the flow's OPENROAD_EXE),
# eqcheck proves the netlist against the RTL. Included by the Makefile at the repository's root.

GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
EQCHECK = eqcheck

# the testbench's runs in Poppy
BENCH_SIM = tools/poppy_bench.sh

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis at the slow corner: netlist, log and the stages that guide the proof
define SYNTHESIZE
	mkdir -p $(BUILD)/synth
	rm -rf $(BUILD)/synth/stages
	$(GATESYN) tools/synth.tcl $(FILE_LIST) $(BUILD)/synth/xpic.v $(BUILD)/synth/stages $(NUM_CORES) $(LMS_LANES) \
	    > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -E '^Note: \[FLOW-040\]|^wns|^tns' $(BUILD)/synth/synth.log
endef

# the flow, with laypnr in place of openroad
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(REAL_BUILD)/orfs \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) XPIC_ROOT=$(CURDIR) \
    XPIC_NETLIST=$(REAL_BUILD)/synth/xpic.v XPIC_PLACE_DEF=$(REAL_BUILD)/place/xpic.def

# the flow's own checks on spoiled copies of the placed design
define TEST_FLOW_CHECKS
	set -a && . $(BUILD)/synth/outline.env && set +a && XPIC_FLOW=$(CURDIR)/flow \
	    XPIC_SDC=$(CURDIR)/constraints/xpic_func.sdc XPIC_PLACE_ODB=$(REAL_BUILD)/place/xpic.odb \
	    $(LAYPNR) -exit flow/test_checks.tcl > $(BUILD)/place/test_checks.log 2>&1 || \
	    (cat $(BUILD)/place/test_checks.log; exit 1)
	grep -E 'stopped|NOT|flow checks' $(BUILD)/place/test_checks.log
endef

# A DEF of a saved step: laypnr's databases are read by laypnr alone.
define WRITE_DEF
	echo 'read_db $(1); write_def $(2)' > $(BUILD)/write_def.tcl
	$(LAYPNR) -exit $(BUILD)/write_def.tcl > $(BUILD)/write_def.log 2>&1
endef

# Equivalence of the synthesized netlist and the RTL. eqcheck refuses links and inputs in its working
# folder, so it runs in the build's real folder with the inputs one folder below.
EQCHECK_DIR = $(REAL_BUILD)/equivalence
define EQUIVALENCE
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(BUILD)/synth/xpic.v $(BUILD)/synth/stages $(EQCHECK_DIR)/in/
	$(GATESYN) ref --top xpic $(if $(LMS_LANES),-G LMS_LANES=$(LMS_LANES)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    -o $(EQCHECK_DIR)/in/ref.v --findings $(EQCHECK_DIR)/in/findings.txt -f $(FILE_LIST) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || (tail -20 $(EQCHECK_DIR)/ref.log; exit 1)
	sed -e 's|@SLOW_LIBS@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|' tools/xpic.eqcheck.yaml \
	    > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; exit $$status
endef
