# Release 1.2: release 1.1 with the error monitor, made as a functional ECO on release 1.1's routed
# database. The design and testbench are the patched copy that make eco-src writes.
include = ["signoff/xpic.limits.toml", "signoff/xpic_power_$power_run.toml", "signoff/xpic_supply.toml", "signoff/xpic_block.toml",
    "signoff/xpic_views.toml", "signoff/xpic_monitor_frozen.toml"]
design = "build/eco/design.json"
patience = 3

[vars]
build = "build/eco/xpic"
power_run = "workload"

[files]
synth = "$build/synth/xpic.v"
def = "$build/final/xpic.def"
gds = "$build/final/xpic_filled.gds"


# Targets of the ECO that sign-off measures. The estimate of cells added comes from the comparison of
# the two synthesized netlists (ECO plan, Targets).
[[goal]]
figure = "setup_slack_ns"
min = 0.469

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 84.33

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3750

[[goal]]
figure = "cells_added"
min = 1125
max = 1875
