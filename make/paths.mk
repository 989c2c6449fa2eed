# Worst path of each timing class on a routed layout, timed on the parasitics of a sign-off run of it:
#   signoff run signoff/xpic.toml --only slack -D build=$(BUILD) --out $(SIGNOFF_OUT)
#   make path-classes BUILD=... SIGNOFF_OUT=... [PATHS_COMMIT=... PATHS_FILE=runs/paths_NAME.txt PATHS_LABEL=...]
# PATHS_COMMIT names the commit whose SDC that sign-off run read.

# make signoff's own run by default
SIGNOFF_OUT = build/signoff/xpic
PATHS_FILE =
PATHS_COMMIT = $(shell git rev-parse --short HEAD)
PATHS_LABEL = $(BUILD)
PATHS_JOBS = 4

.PHONY: path-classes test-path-classes
path-classes:
	python3 scripts/path_classes.py --signoff-out $(SIGNOFF_OUT) --work $(BUILD)/paths --jobs $(PATHS_JOBS) \
	    --commit $(PATHS_COMMIT) --label "$(PATHS_LABEL)" $(if $(PATHS_FILE),--output $(PATHS_FILE))

# Each case is a sign-off figure and one spoiled hold report of the fast corner.
test-path-classes:
	$(call EXPECT_FAILURES,$(patsubst %/,%,$(wildcard tests/cases/paths/*/)),\
	    python3 scripts/path_classes.py --sessions func:fast_1p32V_m40C --reports)
