# Floorplan and scan targets of the placed carrier partition

# The database must hold the partition itself
set design_name bnd_carrier

# Placement buffers and resizing add a few points to the 52% floorplan, and sign-off counts the macros
set utilization_pct {50.0 60.0}

# The banks set the height and the logic sets the width, so the outline's ratio is free
set die_aspect {}

# Facing bank pairs put their M4 pins on the channel sides, and no macro is rotated
set macro_orientations {
  u_buffer/u_bank0/* MY
  u_buffer/u_bank1/* R0
  u_buffer/u_bank2/* MY
  u_buffer/u_bank3/* R0
  u_desc_store/* R0
}

# Enqueue logic on the west feeds bank 0 first and the scheduler on the east reads bank 3 last
set macro_row {u_buffer/u_bank0/* u_buffer/u_bank1/* u_buffer/u_bank2/* u_buffer/u_bank3/*}

# Each facing pair shares one pin channel
set macro_channels {
  {u_buffer/u_bank0/* u_buffer/u_bank1/*}
  {u_buffer/u_bank2/* u_buffer/u_bank3/*}
}

# The 14 um channel, with one 0.054 um site of snapping on each bank
set macro_channel_um {13.89 14.11}

# The descriptor store sits beside the scheduler at the north-east
set macro_quadrants {u_desc_store/* NE}

# A partition has no column of hardened blocks
set macro_column {}
set column_channel_um {}
set east_strip_um {}
set macros_west_of_column {}

# MACRO_ROWS_HALO_X and _Y of the flow, which cut the rows around every macro
set macro_halo_um {1.0 1.0}

# The write bus, epoch, register bus, clock, reset and test enter from the top's logic on the west
set pin_sides {
  west {wr_* ep_* rg_* clk rst_n scan_* test_mode}
  east {eg_*}
}

# Only one egress port leaves a partition
set pin_order {}

# The top's spine drives clk at the middle of the partition's west edge
set clock_pin {clk west 10.0}

# scan_swap.tcl turns every DFFHQN into an SDFH of the same drive
set scan_flop_master SDFH*

# scan_in[3:0] and scan_out[3:0]
set scan_chains 4

# The chains are stitched by location during global placement
set scan_unstitched_accepted 0

# Partitions route on M1 to M6 and keep M7 free for the top
set max_routing_layer M6

# The reserved M7 tracks are a top-level blockage above the partition
set reserved_tracks {}

# One site each side on every cell with five or more signal pins
set padding_sites 1
set padding_masters_file flow/generated/padding_masters.txt
set padding_script flow/scripts/padding.tcl

# Every step that legalizes must set the padding first
set padding_hooks {
  PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL PRE_REPAIR_TIMING_POST_PLACE_TCL
  PRE_CTS_TCL PRE_GLOBAL_ROUTE_TCL
}
