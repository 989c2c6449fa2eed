# Tool commands of the hand-off views: laypnr writes the abstract and each corner's timing model from
# the routed database and reads the LEF back. Included by the Makefile, whose views target runs them.
# These lines live apart from flow.mk, which the synthesis stamp hashes, so that a change here
# leaves the layout current.

VIEW_THREADS = 4
VIEW_LAYPNR = $(LAYPNR) -threads $(VIEW_THREADS) -exit

# abstract of the routed block, before its obstructions are redrawn
VIEW_ABSTRACT = env XPIC_ODB=$(ORFS_RESULTS)/6_final.odb XPIC_VIEW_LEF=$(VIEWS)/work/abstract.lef \
    $(VIEW_LAYPNR) flow/views_lef.tcl

# One corner's timing model, in a session of its own, in sign-off's functional mode. The constraints
# are a copy without set_driving_cell.
VIEW_LIBERTY = env SIGNOFF_MODE=func XPIC_CORNER=$(1) XPIC_VIEW_LIBS="$(VIEW_LIBS_$(1))" \
    XPIC_ODB=$(ORFS_RESULTS)/6_final.odb XPIC_SPEF=$(ORFS_RESULTS)/6_final.spef \
    XPIC_VIEW_SDC=$(VIEWS)/work/xpic_func_model.sdc XPIC_VIEW_LIB=$(VIEWS)/xpic_$(1).lib \
    $(VIEW_LAYPNR) flow/views_liberty.tcl

# the LEF read back against the netlist's ports and the outline, and its bad cases
VIEW_LEF_CHECK = tools/views_lef_check.sh $(BUILD)/synth/outline.env $(VIEWS)/xpic.lef $(VIEWS)/xpic.v

.PHONY: test-views-lef
test-views-lef:
	$(call EXPECT_FAILURES,tests/cases/views/*.sed,$(VIEW_LEF_CHECK) --spoil)
