# the router's tree builder spends skew on timing unless -max_skew bounds it, and the stock flow has
# no variable for that bound, so the tree's arguments are given whole with the level's buffers
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)

# the setting is kept in the database, so the first stage's hook serves every later stage and the ECO rounds
export PRE_FLOORPLAN_TCL = $(project_dir)/tools/router_repairs.tcl
