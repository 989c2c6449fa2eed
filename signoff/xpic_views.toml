# Committed hand-off views, each held to the one that make views has just built
[[rebuilt]]
committed = "views/xpic.lef"
built = "$build/views/xpic.lef"

[[rebuilt]]
committed = "views/xpic_*.lib"
built = "$build/views/xpic_*.lib"

[[rebuilt]]
committed = "views/xpic_*.sdc"
built = "$build/views/xpic_*.sdc"

[[rebuilt]]
committed = "views/power_*.txt"
built = "$build/views/power_*.txt"

[[rebuilt]]
committed = "views/xpic.stil"
built = "$build/views/xpic.stil"

[[rebuilt]]
committed = "views/manifest.txt"
built = "$build/views/manifest.txt"
