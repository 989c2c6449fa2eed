# The kit's density windows judged by the figures that its deck reports for each marked window,
# from make signoff's own run. This stands in for the marks that signoff/pending lists.
DENSITY_REPORT = build/signoff/xpic/drc/density.lyrdb

.PHONY: density-windows test-density-windows
density-windows:
	python3 scripts/density_windows.py $(DENSITY_REPORT)

test-density-windows:
	$(call EXPECT_FAILURES,tests/cases/density_windows/*.lyrdb,python3 scripts/density_windows.py)
