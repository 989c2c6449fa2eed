# Picture of the clk and ring_clk trees on the routed layout, for the floorplan document. CLOCK_PICTURE_DEF
# can point it at another run's DEF, and CLOCK_PICTURE_LABEL names that run in the PNG's comment.
CLOCK_PICTURE_DEF = $(BUILD)/final/xpic.def
CLOCK_PICTURE_LABEL = $(CLOCK_PICTURE_DEF)
CLOCK_PICTURE_WORK = $(BUILD)/clock_picture
# any value draws a DEF without the trunk, with its clk tree in one colour
CLOCK_PICTURE_NO_TRUNK =
CLOCK_PICTURE = python3 scripts/clock_picture.py --resolution 1.5

.PHONY: clock-picture test-clock-picture
clock-picture:
	$(CLOCK_PICTURE) --work $(CLOCK_PICTURE_WORK) $(if $(CLOCK_PICTURE_NO_TRUNK),--allow-no-trunk) \
	    --label "$(CLOCK_PICTURE_LABEL)" --output doc/xpic_clock_tree.png --def $(CLOCK_PICTURE_DEF)

# Each case is a small DEF that must not be drawn.
test-clock-picture:
	$(call EXPECT_FAILURES,$(wildcard tests/cases/clock_picture/*.def),\
	    $(CLOCK_PICTURE) --work $(CLOCK_PICTURE_WORK)/test --output $(CLOCK_PICTURE_WORK)/test/clock_tree.png --def)
