# Placement
# The global placer ignores per-master padding, so it runs unpadded and every
# legalization pads the listed masters by one site.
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
# positions, four chains on clk.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/post_global_place.tcl
export SCAN_CHAIN_CLOCKS = clk 0 1 2 3

# Spare-cell groups for metal-only ECOs go in right after the chains, fixed,
# so that every logic cell ends within 20 um of a group. The groups are placed
# for 19 um on a 1 um grid of free points (flow/scripts/spare_cells.tcl).
export SPARE_RADIUS = 19.0
export SPARE_CLOCK = clk
