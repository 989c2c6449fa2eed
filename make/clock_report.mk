# Clock trees of a routed layout at the slow and fast corners, on the parasitics of its sign-off run and
# with the clock's share of its power runs:
#   make clock-report BUILD=... SIGNOFF_OUT=... POWER_RUNS=... [CLOCK_COMMIT=... CLOCK_FILE=NAME CLOCK_LABEL=...]
# CLOCK_COMMIT names the commit whose SDC that sign-off run read. CLOCK_FILE=NAME writes runs/clock_NAME.txt.

SIGNOFF_OUT ?= build/signoff/xpic
CLOCK_COMMIT = $(shell git rev-parse --short HEAD)
CLOCK_FILE =
CLOCK_LABEL = $(BUILD)
CLOCK_WORK = $(BUILD)/clock_report
# a reason here leaves the power part out
CLOCK_NO_POWER =

.PHONY: clock-report test-clock-report
clock-report:
	python3 scripts/clock_report.py --def $(BUILD)/final/xpic.def --signoff-out $(SIGNOFF_OUT) --work $(CLOCK_WORK) \
	    $(if $(CLOCK_NO_POWER),--no-power "$(CLOCK_NO_POWER)",--power-runs $(POWER_RUNS)) \
	    --commit $(CLOCK_COMMIT) --label "$(CLOCK_LABEL)" $(if $(CLOCK_FILE),--output runs/clock_$(CLOCK_FILE).txt) \
	    --command "make clock-report BUILD=$(BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    $(if $(CLOCK_NO_POWER),,POWER_RUNS=$(POWER_RUNS) )CLOCK_COMMIT=$(CLOCK_COMMIT)$(if $(CLOCK_FILE), CLOCK_FILE=$(CLOCK_FILE))"

# Each case is a saved session report of one corner with sign-off's reports of the layout and its power
# runs, one of them spoiled. The slow corner's cases miss the clk targets that clock_report.py sets.
test-clock-report:
	$(call EXPECT_FAILURES,$(patsubst %/,%,$(wildcard tests/cases/clock_report/*/)),\
	    python3 scripts/clock_report.py --reports)
