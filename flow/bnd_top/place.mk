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
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/post_global_place.tcl
export SCAN_CHAIN_CLOCKS = clk 0 1 2 hclk 3

# Spare-cell groups for metal-only ECOs go in right after the chains, fixed,
# so that every logic cell of the region west of the partition column ends
# within 20 um of a group. The channels between partitions and the east strip
# hold only feed and port buffers, and get no group.
export SPARE_RADIUS = 19.0
export SPARE_CLOCK = clk
export SPARE_WEST_OF = bnd_carrier
export SPARE_HALO = 1.0
