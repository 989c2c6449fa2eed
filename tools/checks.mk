# Own checks of xpic beyond the sign-off command, and their runs on bad inputs. Included by the Makefile.
# Scan shift and the X-state run use Poppy (tools/scan_shift.sh, tools/xstate.sh).

CHECKS_DIR ?= /var/cache/xpic/checks
export CHECKS_DIR
CHECK_CORES = 4

.PHONY: scan-shift xstate gated-flops power-ratios own-checks \
    test-scan-shift test-xstate test-gated-flops test-power-ratios

# empty: the newest DEF under build/xpic
SCAN_SHIFT_DEF =
POWER_CONFIG = signoff/xpic.toml
POWER_RUNS ?= build/signoff

scan-shift:
	tools/scan_shift.sh $(SCAN_SHIFT_DEF)

xstate:
	tools/xstate.sh

# the build's netlists as they stand: these targets start no synthesis or layout
gated-flops:
	python3 scripts/gated_flops.py $(BUILD)/synth/xpic.v

power-ratios:
	python3 scripts/power_ratios.py --cores $(CHECK_CORES) --config $(POWER_CONFIG) --runs $(POWER_RUNS)

# Every case must make its check fail with the message in the case's .expect file.
define EXPECT_FAILURES
	@[ -n "$(strip $(1))" ] || { echo "no bad-input cases"; exit 1; }
	@failed=0; for case in $(1); do \
	    scripts/expect_failure.sh "$${case%.*}.expect" $(2) "$$case" || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]
endef

test-scan-shift:
	$(call EXPECT_FAILURES,tests/cases/scan_shift/*.sed,tools/scan_shift.sh --spoil)

test-xstate:
	$(call EXPECT_FAILURES,tests/cases/xstate/*.sed,tools/xstate.sh --spoil)

test-gated-flops:
	$(call EXPECT_FAILURES,tests/cases/gated_flops/*.v,python3 scripts/gated_flops.py)

test-power-ratios:
	$(call EXPECT_FAILURES,$(patsubst %/,%,$(wildcard tests/cases/power_ratios/*/)),python3 scripts/power_ratios.py --reports)

# all of them, each run even when an earlier one fails
# views follows power-ratios, whose runs give its power reports, and reads its LEF back against the netlist
OWN_CHECKS = scan-shift xstate gated-flops power-ratios views check-scan-view check-floorplan \
    test-scan-shift test-xstate test-gated-flops test-power-ratios test-check-floorplan test-views-lef test-scan-view path-classes test-path-classes test-fill \
    fill-rc test-fill-rc \
    clock-report test-clock-report test-clock-picture model-arcs test-model-arcs

# OWN_CHECK_LIST picks a part of them, in the order given
OWN_CHECK_LIST = $(OWN_CHECKS)
own-checks:
	@failed=""; for target in $(OWN_CHECK_LIST); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "own checks: $$(( $(words $(OWN_CHECK_LIST)) - count )) passed, $$count failed"; \
	[ -z "$$failed" ]
