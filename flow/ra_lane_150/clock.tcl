# tree
# The tree starts at the clock pin on the south edge, where the top level taps it, and runs through the lane's
# own gate beside the pin to every flop and macro behind it. Sinks are clustered by eight at most, the kit's
# fanout limit.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -balance_levels {*}$tool_clock_tree_options
