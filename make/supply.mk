# Feed points of the static IR-drop run: where the chip's TopMetal2 straps cross the block's
# TopMetal1 straps. The straps follow the outline and the grid script alone, not the placement.
SUPPLY_PITCH = 200
SUPPLY_FIRST = 100

.PHONY: supply-sources
supply-sources: $(BUILD)/final/xpic.gds
	python3 scripts/supply_sources.py $(BUILD)/final/xpic.def $(SUPPLY_PITCH) $(SUPPLY_FIRST) signoff/xpic_supply.toml
