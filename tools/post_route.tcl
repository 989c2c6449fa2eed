# Setup with the fill in view, on extracted wires
#
# The metal fill adds about 12% to the wire capacitance, and sign-off reads the slow corner's wires 12%
# above nominal. In run 23 the estimator's error register reached the lanes' products over an inv_1 on
# 0.13 pF and two more weak gates, whose nets the global-route estimate had put 35 to 50% lighter than
# extraction. That path met setup by +0.536 ns, but by +0.360 ns with the fill grounded, under the
# +0.375 ns that make fill-rc asks. Setup is repaired once more on extracted wires, with a quarter
# more capacitance near the target, up to that target. Hold is left to sign-off: the changes size and
# buffer late paths only.
define_process_corner -ext_model_index 0 X
repair_routed_timing -setup_margin 0.375 -fill_share 0.025 -skip_hold \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# register skew of clk on extracted wires
source $::env(XPIC_FLOW)/route_skew.tcl
