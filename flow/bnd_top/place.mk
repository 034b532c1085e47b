# Placement
# As in the partition, the global placer runs unpadded and every legalization
# pads the listed masters by one site.
export PADDING_MASTERS_FILE = $(PROJECT_FLOW)/generated/padding_masters.txt
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW)/scripts/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/scripts/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_FLOW)/scripts/padding.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_FLOW)/scripts/post_place.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PLACE_DENSITY = 0.60

# Scan chains are stitched by location once the cells have their global
# positions, three chains on clk and one on hclk.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = clk 0 1 2 hclk 3
