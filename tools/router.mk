# the router's tree builder spends skew on timing unless -max_skew bounds it, and the stock flow has
# no variable for that bound, so the tree's arguments are given whole with the level's buffers
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)
