# Committed copies of the small hand-off views. Sign-off's [[rebuilt]] entries hold each of them to
# the one that make views has just built, so a layout change can't leave a stale copy behind.

RELEASE_VIEWS = xpic.lef xpic_slow_1p08V_125C.lib xpic_typ_1p20V_25C.lib xpic_fast_1p32V_m40C.lib \
    xpic_func.sdc xpic_shift.sdc power_full.txt power_idle.txt power_copolar.txt xpic.stil manifest.txt

.PHONY: release-views
release-views:
	@missing=""; for view in $(RELEASE_VIEWS); do \
	    [ -s $(VIEWS)/$$view ] || missing="$$missing $$view"; \
	done; \
	[ -z "$$missing" ] || { echo "release-views: not built:$$missing"; exit 1; }
	mkdir -p views
	cd $(VIEWS) && cp $(RELEASE_VIEWS) $(CURDIR)/views/
	@echo "release-views: $(words $(RELEASE_VIEWS)) views copied to views/"
