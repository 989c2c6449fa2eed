# Abstract of the routed block; scripts/views_lef.py then redraws its obstructions over the L

read_db $::env(XPIC_ODB)
write_abstract_lef -bloat_occupied_layers $::env(XPIC_VIEW_LEF)
