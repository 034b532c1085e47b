# Clock tree
# clock_tree.tcl pads the cells, sizes and splits the clock gates and takes the
# SRAM and partition clock pins off the net before the tree is built.
# cts_repair.tcl then feeds the partitions early by their own insertion delay,
# hangs the SRAMs on the register tree and repairs timing against the
# propagated clock. SDC_FILE is not passed to this stage, hence the copy.
export PRE_CTS_TCL = $(PROJECT_FLOW)/scripts/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/scripts/cts_repair.tcl
export STAGE_SDC = $(SDC_FILE)
export CLOCK_TOP_LAYER = M7
export PARTITION_INSERTION_FILE = $(CARRIER_VIEWS)/bnd_carrier_insertion_slow.txt
