# tap_hh turned over, pins up instead of down
/^    - [^ ]*tap_hh[^ ]* RM_IHPSG13_2P_256x32_c2_bm_bist / s/ N ;$/ FS ;/
