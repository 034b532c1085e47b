# Routing
# Clock nets that drive no register route on M5 and M6; the global router
# leaves the leaf nets on the signal layers.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/route_layers.tcl
export MIN_CLK_ROUTING_LAYER = M5

# Final database and GDS
# The kit's fakeregfile has no layout, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
