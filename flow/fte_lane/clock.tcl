# Lane clock tree, built from the north pin

# The kit's fanout limit of 8 binds the clock as well, so leaves are
# clustered by 8 at most and the root is buffered every 100 um.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -balance_levels -repair_clock_nets
