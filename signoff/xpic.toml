include = ["signoff/xpic.limits.toml", "signoff/xpic_power_$power_run.toml", "signoff/xpic_supply.toml", "signoff/xpic_block.toml",
    "signoff/xpic_views.toml"]
design = "design.json"
patience = 3

# The build folder and the power run can be given with -D, such as -D power_run=idle. Each power
# run has its own window in signoff/xpic_power_RUN.toml, because a time can't be passed as a var.
[vars]
build = "build/xpic"
power_run = "workload"

[files]
synth = "$build/synth/xpic.v"
def = "$build/final/xpic.def"
gds = "$build/final/xpic_filled.gds"

# No [decks] density: the kit's density rules judge chip area, so they are the chip's (integration notes, Density).

# Faults of the ring's resets, each of which the resets run must catch
[[fault]]
name = "ring_frame_after_reset"
patch = "tests/cases/faults/ring_frame_after_reset.patch"
fails = "bench"

[[fault]]
name = "core_reset_unseen"
patch = "tests/cases/faults/core_reset_unseen.patch"
fails = "bench"

# release 2.0 goals, the released figures that the block must not fall below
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
figure = "clock_skew_ns"
max = 0.200
