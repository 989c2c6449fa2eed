# Timing tables of the integration notes from the three timing models:
#   make model-arcs [MODEL_VIEWS=views]
# The build's own views need the session logs that make views writes beside them. The committed copies
# in views/ come without logs, so their slack row says so.

MODEL_VIEWS = $(VIEWS)

.PHONY: model-arcs test-model-arcs
model-arcs:
	python3 scripts/model_arcs.py $(MODEL_VIEWS) $(if $(filter views views/,$(MODEL_VIEWS)),--logs-optional)

# Each case is a small slow-corner model with its session log, one of them spoiled.
test-model-arcs:
	$(call EXPECT_FAILURES,$(patsubst %/,%,$(wildcard tests/cases/model_arcs/*/)),\
	    python3 scripts/model_arcs.py --corners slow_1p08V_125C)
