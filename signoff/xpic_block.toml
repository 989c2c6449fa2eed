# Modes, macro, scan and crossings of xpic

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

# In mode shift, test_mode takes both resets from the pins past their synchronizers, and scan_en is
# free, so the raw resets reach the functional registers.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives both resets straight from the pins, past the synchronizers; it holds them released through a shift and changes them only while both clocks stand still, as the integration notes and the STIL view's procedures say"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req"]
reason = "the ring's request, into the core's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack", "u_ring.core_down"]
reason = "the core's acknowledge and its reset state, into the ring's two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_write", "u_ring.cmd_addr", "u_ring.cmd_wdata"]
reason = "the request word is loaded before the request rises and held until the acknowledge falls. The core takes it only under cmd_valid, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.answer_refused", "u_ring.answer_data"]
reason = "the answer word is loaded before the acknowledge rises and held until the request falls. The ring loads it into the segment only under the synchronized acknowledge"

# A run past symbol 65,535 with the export interval at 0, which no run of the testbench reaches
[[extra_bench]]
top = "xpic_export_long_tb"
files = ["tb/unit/top/xpic_export_long_tb.sv"]
plusargs = ["+run=export_long"]
