# tap_hh (the RAM of u_lane_hh) turned over, pins up instead of down
/^    - [^ ]*\(tap_hh\|u_lane_hh\.\)[^ ]* RM_IHPSG13_2P_256x32_c2_bm_bist / s/ N ;$/ FS ;/
