# Placement's repair, with scan_mode free
#
# scan_mode is a constant in both modes' constraints (set_case_analysis), so no repair sees its net, which runs from
# its port buffer to the root clock multiplexer and the eight lanes. Run T10 as routed broke the cells' 320 ps slew
# on it in sign-off (724.1 ps at SS at the multiplexer's inputs). The stage's repair_design, which follows this
# hook, buffers the net by the same limits as any other (the lanes' pins by the design's limit of
# constraints/tracker_flow.sdc). The constraints are read again by the next stage. Run T12 lifted the constant
# after global placement, in the session that had just inserted the port buffers, and its repair passed the net
# over; on T12's placed database read afresh, the same repair put 3 buffers on it and took the lanes' pins from
# 1.30 ns to 134 ps and the multiplexer's inputs to 51 ps.
unset_case_analysis [get_ports scan_mode]
