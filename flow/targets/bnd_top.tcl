# Floorplan and scan targets of the placed top level

# The database must hold the top level
set design_name bnd_top

# The column and the 1.6 ratio fix the outline, where partitions and macros take 72% and the top's cells about 4%
set utilization_pct {70.0 80.0}

# The chip's slot for the block is 1.6 times taller than wide
set die_aspect {1.6 2.0}

# Partitions keep their own pin sides, and no SRAM is rotated because its M4 pins are reached along M4
set macro_orientations {
  u_carrier* R0
  u_datapath/* {R0 MY MX R180}
}

# Only the partitions' own banks form a row
set macro_row {}
set macro_channels {}
set macro_channel_um {}
set macro_quadrants {}

# Carrier order from the north matches the egress ports on the east edge
set macro_column {u_carrier0 u_carrier1 u_carrier2 u_carrier3}

# Channels between the partitions are at most 12 um, and any width from zero up avoids an overlap
set column_channel_um {0.0 12.0}

# A 6 um strip east of the column, to the die's edge, holds the egress port buffers
set east_strip_um {5.5 6.5}

# The bucket table and the park buffer stay with the top logic west of the column
set macros_west_of_column {u_datapath/*}

# MACRO_ROWS_HALO_X and _Y of the flow, which cut the rows around every macro
set macro_halo_um {1.0 1.0}

# Ingress from the switch on the west, egress to the transmit chains on the east, AHB, weights and test on the north
set pin_sides {
  west {in_* clk rst_n}
  east {eg*}
  north {ahb_* wt_* hclk hrst_n scan_* test_mode}
}

# Egress ports follow the carriers from the north
set pin_order {east {eg0_* eg1_* eg2_* eg3_*}}

# The core clock enters at the middle of the west edge
set clock_pin {clk west 10.0}

# scan_swap.tcl turns every DFFHQN into an SDFH of the same drive
set scan_flop_master SDFH*

# scan_in[3:0] are the top's own chains, three on clk and one on hclk
set scan_chains 4

# The chains are stitched by location during global placement
set scan_unstitched_accepted 0

# The top routes on M1 to M7, and M8 and M9 carry power
set max_routing_layer M7

# One M7 track in four stays free for the chip's routes over the block
set reserved_tracks {M7 4}

# One site each side on every cell with five or more signal pins
set padding_sites 1
set padding_masters_file flow/generated/padding_masters.txt
set padding_script flow/scripts/padding.tcl

# Every step that legalizes must set the padding first
set padding_hooks {
  PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL PRE_REPAIR_TIMING_POST_PLACE_TCL
  PRE_CTS_TCL PRE_GLOBAL_ROUTE_TCL
}
