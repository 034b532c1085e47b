# Spare-cell groups for metal-only ECOs, placed and fixed after global placement

# The flow sources this inside a procedure, so the names that the procedures
# below read are declared global.
global flavour site_dbu row_dbu obstacles core_y rows_at east_limit group_width group_height

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set radius $::env(SPARE_RADIUS)
set sample_step 1.0
set candidate_step 2.16

# Group content
# Two rows. The lower row holds the tie-low cell and the cells that it holds
# low; the upper row holds the tie-high cell with both NANDs, and the two cells
# with five signal pins, each between group members one free site away, which
# is their padding.
set lower_row {
  tielo TIELOx1 0
  nor2_0 NOR2x1 0
  nor2_1 NOR2x1 0
  inv_small INVx1 0
  inv_large INVx3 0
  buf BUFx3 0
  xor2 XOR2x2 0
}
set upper_row {
  tiehi TIEHIx1 0
  ao22 AO22x1 1
  nand2_0 NAND2x1 1
  flop SDFHx1 1
  nand2_1 NAND2x1 1
}
set high_inputs {nand2_0 nand2_1}
set flavour _ASAP7_75t_L

set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
foreach {function master gap} [concat $lower_row $upper_row] {
  if {[$db findMaster $master$flavour] eq "NULL"} {
    utl::error FLW 960 "Spare master $master$flavour not found"
  }
}
proc cells_width {cells} {
  set width 0
  foreach {function master gap} $cells {
    set width [expr {$width + [[[ord::get_db] findMaster $master$::flavour] getWidth] + $gap * $::site_dbu}]
  }
  return $width
}
set group_width [expr {max([cells_width $lower_row], [cells_width $upper_row])}]
set group_height [expr {2 * $row_dbu}]

# Free area
# Rows already leave out the macro halos. Fixed cells (taps, macros) and
# placement blockages are the other obstacles. At the top, the partition
# column, its channels and the east strip hold no group, so only the region
# west of the column is covered.
set obstacles [dict create]
proc add_obstacle {x0 y0 x1 y1} {
  set row_y [expr {$y0 - ($y0 - $::core_y) % $::row_dbu}]
  for {} {$row_y < $y1} {incr row_y $::row_dbu} {
    dict lappend ::obstacles $row_y [list $x0 $x1]
  }
}
set core_y [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set east_limit [[$block getCoreArea] xMax]
if {[info exists ::env(SPARE_WEST_OF)] && $::env(SPARE_WEST_OF) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SPARE_WEST_OF)} continue
    set east_limit [expr {min($east_limit, [[$inst getBBox] xMin] - round($::env(SPARE_HALO) * $dbu))}]
  }
}

# Rows by their lower edge
set rows {}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  dict lappend rows_at [$box yMin] [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

proc overlaps {x0 y0 x1 y1} {
  set row_y [expr {$y0 - ($y0 - $::core_y) % $::row_dbu}]
  for {} {$row_y < $y1} {incr row_y $::row_dbu} {
    if {![dict exists $::obstacles $row_y]} continue
    foreach span [dict get $::obstacles $row_y] {
      lassign $span bx0 bx1
      if {$x0 < $bx1 && $bx0 < $x1} {
        return 1
      }
    }
  }
  return 0
}

# Row extent at height y that contains [x0, x1], or an empty list
proc row_at {y x0 x1} {
  if {![dict exists $::rows_at $y]} {
    return {}
  }
  foreach row [dict get $::rows_at $y] {
    lassign $row row_y row_x0 row_x1 orient
    if {$row_x0 <= $x0 && $x1 <= $row_x1} {
      return $row
    }
  }
  return {}
}

# A group's origin at (x, y) is legal on two whole rows, inside the covered
# region and one site clear of every obstacle and every group already placed
proc legal_origin {gx gy} {
  set gx1 [expr {$gx + $::group_width}]
  set gy1 [expr {$gy + $::group_height}]
  if {$gx1 > $::east_limit} {
    return 0
  }
  if {![llength [row_at $gy $gx $gx1]] || ![llength [row_at [expr {$gy + $::row_dbu}] $gx $gx1]]} {
    return 0
  }
  return [expr {![overlaps [expr {$gx - $::site_dbu}] $gy [expr {$gx1 + $::site_dbu}] $gy1]}]
}

# Free points: on a row, inside the covered region, outside every obstacle
set core [$block getCoreArea]
set sample_dbu [expr {round($sample_step * $dbu)}]
set bucket_dbu [expr {round($radius * $dbu)}]
set samples {}
set buckets [dict create]
foreach row $rows {
  lassign $row row_y row_x0 row_x1 orient
  if {($row_y - [$core yMin]) % (4 * $row_dbu) != 2 * $row_dbu} continue
  for {set x [expr {$row_x0 + $sample_dbu / 2}]} {$x < min($row_x1, $east_limit)} {incr x $sample_dbu} {
    if {[overlaps $x $row_y [expr {$x + 1}] [expr {$row_y + 1}]]} continue
    set y [expr {$row_y + $row_dbu / 2}]
    dict lappend buckets [list [expr {$x / $bucket_dbu}] [expr {$y / $bucket_dbu}]] [llength $samples]
    lappend samples [list $x $y]
  }
}
if {![llength $samples]} {
  utl::error FLW 961 "Spares: no free row area"
}

# Candidate places
# Every legal origin on a 2.16 um grid, with the free points within the
# radius of its centre
set limit [expr {$radius * $dbu}]
set candidates {}
set covers {}
set candidate_dbu [expr {round($candidate_step * $dbu)}]
for {set gy [$core yMin]} {$gy + $group_height <= [$core yMax]} {incr gy $candidate_dbu} {
  for {set gx [$core xMin]} {$gx + $group_width <= $east_limit} {incr gx $candidate_dbu} {
    if {![legal_origin $gx $gy]} continue
    set cx [expr {$gx + $group_width / 2}]
    set cy [expr {$gy + $row_dbu}]
    set covered {}
    for {set bx [expr {$cx / $bucket_dbu - 1}]} {$bx <= $cx / $bucket_dbu + 1} {incr bx} {
      for {set by [expr {$cy / $bucket_dbu - 1}]} {$by <= $cy / $bucket_dbu + 1} {incr by} {
        if {![dict exists $buckets [list $bx $by]]} continue
        foreach index [dict get $buckets [list $bx $by]] {
          lassign [lindex $samples $index] sx sy
          if {hypot($sx - $cx, $sy - $cy) <= $limit} {
            lappend covered $index
          }
        }
      }
    }
    if {[llength $covered]} {
      lappend candidates [list $gx $gy]
      lappend covers $covered
    }
  }
}

# Greedy cover
# Each round takes the legal candidate that covers the most free points still
# uncovered, the first one found on a tie.
set counts {}
set reaches [dict create]
for {set index 0} {$index < [llength $candidates]} {incr index} {
  lappend counts [llength [lindex $covers $index]]
  foreach sample [lindex $covers $index] {
    dict lappend reaches $sample $index
  }
}
set uncovered [dict create]
for {set index 0} {$index < [llength $samples]} {incr index} {
  if {![dict exists $reaches $index]} {
    lassign [lindex $samples $index] sx sy
    utl::error FLW 962 [format "Spares: no group can reach %.2f %.2f within %.1f um" \
      [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] $radius]
  }
  dict set uncovered $index 1
}
set origins {}
set chosen {}
while {[dict size $uncovered]} {
  set best -1
  set best_count 0
  set index 0
  foreach count $counts {
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best < 0} {
    lassign [lindex $samples [lindex [dict keys $uncovered] 0]] sx sy
    utl::error FLW 963 [format "Spares: no legal group left for %.2f %.2f" \
      [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]]
  }
  lassign [lindex $candidates $best] gx gy
  if {![legal_origin $gx $gy]} {
    lset counts $best 0
    continue
  }
  lappend origins [list $gx $gy]
  lappend chosen $best
  add_obstacle $gx $gy [expr {$gx + $group_width}] [expr {$gy + $group_height}]
  foreach sample [lindex $covers $best] {
    if {![dict exists $uncovered $sample]} continue
    dict unset uncovered $sample
    foreach candidate [dict get $reaches $sample] {
      lset counts $candidate [expr {[lindex $counts $candidate] - 1}]
    }
  }
}

# A group whose points all lie within reach of other groups is dropped, the
# latest chosen first
set reach [dict create]
foreach index $chosen {
  foreach sample [lindex $covers $index] {
    dict incr reach $sample
  }
}
set kept {}
foreach index [lreverse $chosen] origin [lreverse $origins] {
  set needed 0
  foreach sample [lindex $covers $index] {
    if {[dict get $reach $sample] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $origin
  } else {
    foreach sample [lindex $covers $index] {
      dict incr reach $sample -1
    }
  }
}
set origins $kept
set origins [lsort -integer -index 0 [lsort -integer -index 1 $origins]]

# Instances
# Every input is tied, every output stays open. The flop's clock joins the
# clock port's net, so the tree builder hangs it on an ungated leaf.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set group 0
set untouched {}
foreach origin $origins {
  lassign $origin gx gy
  set prefix "spare_g${group}"
  set tie_low [odb::dbNet_create $block "${prefix}_lo"]
  set tie_high [odb::dbNet_create $block "${prefix}_hi"]
  foreach cells [list $lower_row $upper_row] y [list $gy [expr {$gy + $row_dbu}]] {
    set orient [lindex [row_at $y $gx [expr {$gx + $group_width}]] 3]
    set x $gx
    foreach {function master gap} $cells {
      set x [expr {$x + $gap * $site_dbu}]
      set cell_master [$db findMaster $master$flavour]
      set inst [odb::dbInst_create $block $cell_master "${prefix}_$function"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      foreach mterm [$cell_master getMTerms] {
        set sig [$mterm getSigType]
        if {$sig in {POWER GROUND}} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$function eq "tielo"} {
            $iterm connect $tie_low
          } elseif {$function eq "tiehi"} {
            $iterm connect $tie_high
          }
          continue
        }
        if {$function eq "flop" && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$function in $high_inputs} {
          $iterm connect $tie_high
        } else {
          $iterm connect $tie_low
        }
      }
      if {$function ne "flop"} {
        lappend untouched $inst
      }
      set x [expr {$x + [$cell_master getWidth] + $gap * $site_dbu}]
    }
  }
  lappend untouched $tie_low $tie_high
  incr group
}

set logic 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr logic
}
set spare_cells [expr {$group * ([llength $lower_row] + [llength $upper_row]) / 3}]
puts [format "Spares: %d groups, %d cells, %.2f%% of %d cells, radius %.1f um" \
  $group $spare_cells [expr {100.0 * $spare_cells / $logic}] $logic $radius]

# Supplies first, since global_connect skips a dont_touch instance
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
