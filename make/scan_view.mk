# Scan view of the routed block in STIL, written into the hand-off views from the routed netlist as it
# stands (this target starts no layout), its check in the scan shift and the check's spoiled views.

.PHONY: scan-view check-scan-view test-scan-view

SCAN_VIEW = $(BUILD)/views/xpic.stil
SCAN_VIEW_WRITE = python3 scripts/scan_view.py write $(BUILD)/final/xpic.v --sdc constraints/xpic_shift.sdc \
    -o $(SCAN_VIEW)
SCAN_VIEW_CHECK = env SCAN_SHIFT_THREADS=2 tools/scan_shift.sh $(BUILD)/final/xpic.def --view $(SCAN_VIEW)

scan-view:
	mkdir -p $(dir $(SCAN_VIEW))
	$(SCAN_VIEW_WRITE)

# the testbench is written from the view and checks every cell of every chain by name
check-scan-view:
	$(SCAN_VIEW_CHECK)

test-scan-view:
	$(call EXPECT_FAILURES,tests/cases/scan_view/*.sed,$(SCAN_VIEW_CHECK) --spoil-view)
