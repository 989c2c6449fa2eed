include = ["signoff/xpic.limits.toml", "signoff/xpic_power_$power_run.toml"]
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
gds = "$build/final/xpic.gds"

[[mode]]
name = "func"
sdc = ["constraints/xpic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.*"]
reason = "four-phase request and acknowledge between the ring node and the core, and the core's reset state into the ring domain"
