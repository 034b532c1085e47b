# Clock tree
# clock_tree.tcl pads the cells, sizes and splits the clock gates and takes the
# SRAM clock pins off the net before the tree is built. Timing repair then runs
# in cts_repair.tcl against the propagated clock, with the flow SDC read again
# so that the port budgets count from the registers' mean arrival. SDC_FILE is
# not passed to this stage, hence the copy.
export PRE_CTS_TCL = $(PROJECT_FLOW)/scripts/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/scripts/cts_repair.tcl
export STAGE_SDC = $(SDC_FILE)
export CLOCK_TOP_LAYER = M6
