`verilator_config
// The scan chains are stitched after placement, so scan_in has no load here.
lint_off -rule UNUSEDSIGNAL -file "*xpic.sv" -match "*'scan_in'*"
// A history word holds ten bits in each half, and port B of a history RAM only writes.
lint_off -rule UNUSEDSIGNAL -file "*xpic_hist.sv" -match "*'ram_a_data'*"
lint_off -rule UNUSEDSIGNAL -file "*xpic_hist.sv" -match "*'ram_b_rdata'*"
