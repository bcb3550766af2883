# Before the top's global routing: layer adjustments that leave M2 and M3 room and send wire to M4 to M7
#
# Under the platform's flat adjustment of 0.25, run T7's detailed router left 26,537 violations after its first
# pass, most of them on M2 (7,767 end-of-line keep-out, 4,346 rechecks, 2,825 shorts, 1,395 end-of-line) and M3,
# and took about 2 h 30 min in all; M3 carried 222 mm of wire and M2 167 mm, against 44 mm on M5 and 481 um on M7.
# A smaller share of M2 and M3 for the global router moves wire up before the detailed router meets it. The
# adjustments are set here rather than at the floorplan, so that the placer's routability model stays as it was.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
