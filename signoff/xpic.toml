include = "signoff/xpic.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/xpic/synth/xpic.v"
def = "build/xpic/place/xpic.def"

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
