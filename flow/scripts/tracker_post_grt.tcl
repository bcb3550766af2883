# After the top's global routing: slew, capacitance and hold repair on global-route parasitics, then the reports
# that every level writes after global routing (post_global_route.tcl)
#
# Hold is repaired here, at SS and FF together, so that the detailed router lays the hold buffers with the rest of
# the design. The top's other repairs after global routing stay off (SKIP_INCREMENTAL_REPAIR): in run T4 they did
# not converge. Without this step, run T5's routed ECO put 1,727 hold buffers into the routed top, and its detailed
# routing of the changed nets ran over 40 minutes before its first pass ended. The margin is GRT_HOLD_MARGIN, above
# the tree stage's HOLD_SLACK_MARGIN: run T7, repaired here to 6 ps, missed hold by 6.6 ps at FF on the extracted
# wires in sign-off (14 endpoints), and the top's routed ECO mends only small misses, by threshold swaps.
#
# The repair is capped at GRT_HOLD_MAX_ITERATIONS. On the balanced tree it met every endpoint but one within about
# 300 iterations; from there it added a buffer an iteration while that endpoint's slack stayed at -1.729 ps against
# the margin (u_config.decode_control/SI), until iteration 5,300: 5,354 buffers in 3,766 s, of which about 4,900
# moved no slack. make signoff on commit c0a6bb9 stalled the same way from iteration 380 (-3.742 ps at
# u_state_pipeline.update_value[11]/SI, one buffer an iteration).
#
# This replaces the hold block of post_global_route.tcl for the top, which therefore runs with GRT_HOLD_REPAIR
# unset; that script also serves the lane, whose stages it would rerun if it changed.
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
global_route -start_incremental
# Slew and capacitance first, on the same parasitics, with the flow's SLEW_MARGIN: run T7 as routed broke the
# cells' 320 ps slew at 14 pins at SS in sign-off (worst 378 ps), where the placement's repair had met it on
# estimated wires
repair_design_helper
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_iterations $::env(GRT_HOLD_MAX_ITERATIONS) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
estimate_parasitics -global_routing
puts "Hold after global routing, repaired to $::env(GRT_HOLD_MARGIN) ps in at most $::env(GRT_HOLD_MAX_ITERATIONS) iterations:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] post_global_route.tcl]
