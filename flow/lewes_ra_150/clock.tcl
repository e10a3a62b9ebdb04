# trees
# The core clock enters at the southwest corner and runs along the spine to the spine's flops and macros and to
# each lane's clock pin on its south edge. Each lane's view gives its own insertion delay, which the tree counts
# at the lane's pin, so the spine's sinks are balanced to the lanes' flops. The host clock and the tap clock get
# trees of their own at the east and west edges. Sinks are clustered by eight at most, the kit's fanout limit.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -balance_levels {*}$tool_clock_tree_options
