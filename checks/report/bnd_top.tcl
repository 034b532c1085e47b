# Report rules of the top level

set design_name bnd_top

# Every fourth M7 track from the first, as reserve_tracks.tcl blocks them
set reserved_layer M7
set reserved_one_in 4

# Below M5 a trunk net may only drop to its pins, within this reach of them
set clock_ports {clk hclk}
set trunk_layer M5
set stub_reach_um 0.5

set padding_sites 1
set padding_masters_file flow/generated/padding_masters.txt

set slvt_max_pct 35.0

# Spare-cell groups cover the region west of the partition column. East of
# the column's halo edge, the channels and the east strip hold only feed and
# egress port buffers and get no group, so their cells are reported apart.
set spare_prefix spare_g
set spare_clock clk
set spare_reach_um 20.0
set spare_share_max_pct 3.0
set spare_exempt_east_of bnd_carrier
set spare_exempt_halo_um 1.0
