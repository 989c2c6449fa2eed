rtl/xpic_clock_gate.sv
rtl/xpic_sync.sv
rtl/xpic_reset_sync.sv
rtl/xpic_ring.sv
rtl/xpic_cfx.sv
rtl/xpic_sram_2p.sv
rtl/xpic_seq.sv
rtl/xpic_smp.sv
rtl/xpic_hist.sv
rtl/xpic_lane.sv
rtl/xpic_lms.sv
rtl/xpic_slc.sv
rtl/xpic_fbm_div.sv
rtl/xpic_fbm_lane.sv
rtl/xpic_fbm.sv
rtl/xpic_regs.sv
rtl/xpic_mon.sv
rtl/xpic.sv
