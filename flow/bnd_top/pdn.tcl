# Top power grid: rails and M5 in the top rows, M8 and M9 over the whole die

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Via tracks
# One M7 track in four is reserved (reserve_tracks.tcl, from the first track
# on). Every via stack that crosses M7 is centred on a track midway between
# two reserved ones and is one cut wide, so its M7 pad keeps its spacing to
# a wire on either reserved track.
set block [ord::get_db_block]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set via_track [ord::dbu_to_microns [lindex $m7_tracks 2]]
set via_pitch [ord::dbu_to_microns [expr {[lindex $m7_tracks 4] - [lindex $m7_tracks 0]}]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# pdngen counts a strap's offset to its centre.
proc strap_offset {first_centre core_x via_track via_pitch} {
  set centre [expr {$via_track + ceil(($first_centre - $via_track) / $via_pitch) * $via_pitch}]
  return [format %.4f [expr {$centre - $core_x}]]
}

# Standard cells
# M5 straps on the via tracks, 10 via pitches apart, so that the 4.5 um of
# rows east of the partitions hold one of each net. Every pair starts with
# its ground strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_width 0.12
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {5 * $via_pitch - $m5_width}] \
  -pitch [expr {10 * $via_pitch}] \
  -offset [strap_offset [expr {$core_x + 1.0}] $core_x $via_track $via_pitch]

# Die straps
# M8 runs at nine pitches to a partition pitch. The partitions cut the M8
# straps that cross them, and only narrow straps fit between their spacing
# halos in a channel, so each channel gets a narrow pair of its own for the
# M5 there, with the wide pairs set midway between the channels. One M9 pair
# stands over the strip east of the column, for the M8 pieces there.
proc carrier_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bnd_carrier"} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  return [lsort -real -index 1 $boxes]
}
set carriers [carrier_boxes]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
set carrier_pitch [expr {[lindex $carriers 1 1] - [lindex $carriers 0 1]}]
set channel_middle [expr {([lindex $carriers 0 3] + [lindex $carriers 1 1]) / 2}]

proc pair_offset {middle width gap pitch core_y} {
  set first [expr {$middle - $gap / 2 - $width / 2}]
  set first [expr {$first - floor(($first - $core_y) / $pitch) * $pitch}]
  return [format %.4f [expr {$first - $core_y}]]
}

set m8_pitch [expr {$carrier_pitch / 9}]
# The wide pairs are 1.8 um wide, below the 1.805 um from which a via needs
# two cuts, with the 1 um spacing of wide M8. m8_strip.tcl adds a pair midway
# between them west of the partitions, where the nearest bump of a rail can be
# 50 um away.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch [format %.4f $m8_pitch] \
  -offset [pair_offset [expr {$channel_middle + $m8_pitch / 2}] 1.8 1.0 $m8_pitch $core_y] \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 0.4 -spacing 0.4 -pitch [format %.4f $carrier_pitch] \
  -offset [pair_offset $channel_middle 0.4 0.4 $carrier_pitch $core_y] -extend_to_boundary

# The M9 pattern is shifted by whole via pitches until no strap covers the
# end of a partition's M6 pins, where a stack would be centred on the part
# that overlaps and so land off the via tracks.
set m9_width 1.6
set m9_pitch [expr {32 * $via_pitch}]
set m9_pair [expr {10 * $via_pitch}]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set carrier_east [lindex $carriers 0 2]
set pin_box [[[[ord::get_db] findMaster bnd_carrier] findMTerm VDD] getBBox]
set pin_ends [list [expr {[lindex $carriers 0 0] + [ord::dbu_to_microns [$pin_box xMin]]}] \
  [expr {[lindex $carriers 0 0] + [ord::dbu_to_microns [$pin_box xMax]]}]]

proc m9_pattern_clear {ground pitch pair width left right pin_ends} {
  for {set centre [expr {$ground - ceil(($ground - $left) / $pitch) * $pitch}]} {$centre <= $right} \
      {set centre [expr {$centre + $pitch}]} {
    foreach strap [list $centre [expr {$centre + $pair}]] {
      foreach end $pin_ends {
        if {abs($strap - $end) < $width / 2 + 0.1} {
          return 0
        }
      }
    }
  }
  return 1
}

set strip_middle [expr {($carrier_east + $die_x) / 2}]
set strip_ground [expr {$via_track + round(($strip_middle - $m9_pair / 2 - $via_track) / $via_pitch) * $via_pitch}]
set m9_ground ""
foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
  set ground [expr {$strip_ground + $shift * $via_pitch}]
  if {$ground - $m9_width / 2 < $carrier_east || $ground + $m9_pair + $m9_width / 2 > $core_right} continue
  if {[m9_pattern_clear $ground $m9_pitch $m9_pair $m9_width [expr {$core_x + 1.0}] $core_right $pin_ends]} {
    set m9_ground $ground
    break
  }
}
if {$m9_ground eq ""} {
  utl::error FLW 931 "No M9 pattern keeps clear of the partitions' pin ends"
}
set m9_first [expr {$m9_ground - floor(($m9_ground - $core_x - 1.0) / $m9_pitch) * $m9_pitch}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pair - $m9_width}] \
  -pitch $m9_pitch -offset [strap_offset $m9_first $core_x $via_track $via_pitch] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_columns 1 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Top macros
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions
# Their M6 pins reach the M9 straps through stacks of one via column. The
# wide M6-M7 via would put a 0.288 um bar on M7, so it is not used. The cut
# pitch of 0.1 um keeps V8's 57 nm spacing, which 0.078 broke (V8.S.1-2).
define_pdn_grid -name carriers -voltage_domains CORE -macro -cells bnd_carrier \
  -orient {R0} -grid_over_boundary
add_pdn_connect -grid carriers -layers {M6 M9} -cut_pitch 0.1 -max_columns 1 \
  -dont_use_vias {M7_M6widePWR.*}

# M8 over the partitions
# The core grid's M8 is cut over the partitions, so without these straps only
# the M9 straps under a bump carry a partition's current, through its M6
# pins. Here an M8 pair lies in each 4.2 um gap between the partition's M6
# pin pairs, clear of the stacks on those pins, and joins every M9 strap that
# crosses it, so that current spreads from the bumps' M9 straps on M8.
set pin_centres {}
foreach net {VDD VSS} {
  foreach mpin [[[[ord::get_db] findMaster bnd_carrier] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend pin_centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
set pin_centres [lsort -real $pin_centres]
set pin_half [expr {0.544 / 2}]
set m8_pair_pitch [expr {[lindex $pin_centres 2] - [lindex $pin_centres 0]}]
set pin_pair_top [expr {[lindex $pin_centres 1] + $pin_half}]
set next_pair_bottom [expr {[lindex $pin_centres 2] - $pin_half}]
set m8_gap_middle [expr {($pin_pair_top + $next_pair_bottom) / 2}]
# Below 1 um wide, M8 keeps 0.5 um from a long parallel neighbour, and the
# straps keep more than that from the stacks' M8 pads on the pins, which
# pdngen otherwise leaves out.
set m8_carrier_width 0.98
set m8_carrier_spacing 0.5
if {$next_pair_bottom - $pin_pair_top < 2 * $m8_carrier_width + $m8_carrier_spacing + 1.6} {
  utl::error FLW 932 "No room for an M8 pair between the partitions' M6 pin pairs"
}
set m8_first [expr {$m8_gap_middle - $m8_carrier_spacing / 2 - $m8_carrier_width / 2}]
add_pdn_stripe -grid carriers -layer M8 -width $m8_carrier_width -spacing $m8_carrier_spacing \
  -pitch [format %.4f $m8_pair_pitch] -offset [format %.4f $m8_first]
add_pdn_connect -grid carriers -layers {M8 M9} -cut_pitch 0.114
