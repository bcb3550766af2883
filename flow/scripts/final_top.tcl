# Before the top's final report: M8 and M9 carry the mesh but have no resistance in the platform, and the drop
# analysis stops on a layer without one. These are the minimum-width values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
