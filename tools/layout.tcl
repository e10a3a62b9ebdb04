# Options of the router's own that the layout scripts pass to OpenROAD's commands, kept here so that the scripts
# name none of them.

# The router's tree builder spends skew on data paths unless -max_skew bounds it, and OpenROAD's balances the
# tree. The bound keeps the tree balanced, as the flat skew target needs.
set ::tool_clock_tree_options {-max_skew 0.15}

# When the tracks cannot carry the wires, the router moves the upper layers off the cells' track grid as a last
# resort, which hides a crowded floorplan from the global route. The option forbids it.
set ::tool_global_route_options {-keep_to_tracks}
