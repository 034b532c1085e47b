# M8 pairs west of the partitions
# West of the partition column the nearest bump of a rail can be 50 um away
# (a bump every 50 um for each rail, the two rails offset by half a pitch),
# and that current runs west on M8. This adds an M8 pair midway between each
# two wide pairs of the core grid there, where no other M8 lies between them
# (so none in a channel), with the same extent and order of nets. The pairs
# join every M9 strap of their net that crosses them, through the via that
# the grid uses between a wide M8 strap and an M9 strap. Only over the top's
# SRAM macros do they also reach down to the M5 straps, through the grid's
# own M5-M8 stacks, since a macro draws its current through the M5 straps
# over it; elsewhere no new stack crosses M6 and M7, where the top routes.

proc m8_strip_um {value} { return [ord::dbu_to_microns $value] }

proc m8_strip_add {} {
  set block [ord::get_db_block]
  set m8 [[ord::get_db_tech] findLayer M8]
  set west ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bnd_carrier"} continue
    set x [[$inst getBBox] xMin]
    if {$west eq "" || $x < $west} { set west $x }
  }
  if {$west eq ""} {
    utl::error FLW 933 "No partition in the top"
  }

  # Wide M8 straps west of the partitions, every M9 strap, and the via from
  # wide M8 to M9
  # SRAM macros, with their grid's halo
  set macros {}
  set halo [ord::microns_to_dbu 1.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_128x64}} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set wide {}
  set other_y {}
  set template ""
  set stack_vias {}
  set stack_seen [dict create]
  foreach net_name {VDD VSS} {
    set m9($net_name) {}
    set m5($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && $template eq ""
              && [$box getDX] == [ord::microns_to_dbu 1.6] && [$box getDY] == [ord::microns_to_dbu 1.8]} {
            set template $via
          }
          # The grid's stack from an M5 strap to a wide M8 strap
          set name [expr {$via ne "NULL" ? [$via getName] : [[$box getTechVia] getName]}]
          if {[regexp {^(VIA56_8_1_|via6_7_120_1800_|via7_8_120_1800_)} $name -> kind]
              && ![dict exists $stack_seen $kind]} {
            dict set stack_seen $kind 1
            lappend stack_vias [expr {$via ne "NULL" ? $via : [$box getTechVia]}]
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5" && [$box getDX] == [ord::microns_to_dbu 0.12]} {
          lappend m5($net_name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } elseif {$layer eq "M9"} {
          lappend m9($net_name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } elseif {$layer eq "M8" && [$box xMin] < $west} {
          if {[$box xMax] < $west && [$box getDY] == [ord::microns_to_dbu 1.8]} {
            lappend wide [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $net_name]
          } else {
            lappend other_y [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
  }
  if {$template eq ""} {
    utl::error FLW 934 "No via between a wide M8 strap and an M9 strap"
  }
  if {[llength $stack_vias] != 3} {
    utl::error FLW 938 "No M5-M8 stack of the grid to copy"
  }
  # The M5-M6 via's M6 end is 46 nm wide and 600 nm long, the M6-M7 via's
  # 54 nm by 578 nm, so together they jog, which the deck's M6.AUX.3 ('M6 may
  # not bend') flags. pdngen covers both with an M6 patch over their bounding
  # box; the copies get the same patch.
  set patch {}
  foreach via $stack_vias {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
      if {![llength $patch]} {
        set patch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $patch px0 py0 px1 py1
        set patch [list [expr {min($px0, [$box xMin])}] [expr {min($py0, [$box yMin])}] \
          [expr {max($px1, [$box xMax])}] [expr {max($py1, [$box yMax])}]]
      }
    }
  }
  if {![llength $patch]} {
    utl::error FLW 939 "The grid's M5-M8 stack has no M6 shape"
  }
  set m6 [[ord::get_db_tech] findLayer M6]
  if {[llength $wide] < 4} {
    utl::error FLW 935 "Only [llength $wide] wide M8 straps west of the partitions"
  }
  set wide [lsort -integer -index 0 $wide]

  set added 0
  set vias 0
  set stacks 0
  for {set index 0} {$index + 3 < [llength $wide]} {incr index 2} {
    lassign [lindex $wide $index] low_y0 - - - low_net
    lassign [lindex $wide [expr {$index + 1}]] - low_y1
    lassign [lindex $wide [expr {$index + 2}]] high_y0
    if {[lindex $wide [expr {$index + 1}] 4] eq $low_net} {
      utl::error FLW 936 "Wide M8 straps out of pairs at [m8_strip_um $low_y0] um"
    }
    set clear 1
    foreach span $other_y {
      if {[lindex $span 1] > $low_y1 && [lindex $span 0] < $high_y0} { set clear 0 }
    }
    if {!$clear} continue
    set shift [expr {(($high_y0 - $low_y0) / 2 / 4) * 4}]
    foreach strap [lrange $wide $index [expr {$index + 1}]] {
      lassign $strap y0 y1 x0 x1 net_name
      set y0 [expr {$y0 + $shift}]
      set y1 [expr {$y1 + $shift}]
      set swire [lindex [[$block findNet $net_name] getSWires] 0]
      odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
      incr added
      foreach strap9 $m9($net_name) {
        lassign $strap9 mx0 mx1 my0 my1
        if {$mx0 >= $x0 && $mx1 <= $x1 && $my0 <= $y0 && $my1 >= $y1} {
          odb::dbSBox_create $swire $template [expr {($mx0 + $mx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
          incr vias
        }
      }
      set middle [expr {($y0 + $y1) / 2}]
      foreach strap5 $m5($net_name) {
        lassign $strap5 sx0 sx1 sy0 sy1
        set centre [expr {($sx0 + $sx1) / 2}]
        if {$sy0 > $y0 || $sy1 < $y1 || $centre < $x0 || $centre > $x1} continue
        foreach macro $macros {
          lassign $macro bx0 by0 bx1 by1
          if {$centre > $bx0 && $centre < $bx1 && $middle > $by0 && $middle < $by1} {
            foreach via $stack_vias {
              odb::dbSBox_create $swire $via $centre $middle STRIPE
            }
            lassign $patch px0 py0 px1 py1
            odb::dbSBox_create $swire $m6 [expr {$centre + $px0}] [expr {$middle + $py0}] \
              [expr {$centre + $px1}] [expr {$middle + $py1}] STRIPE
            incr stacks
            break
          }
        }
      }
    }
  }
  if {!$added} {
    utl::error FLW 937 "No M8 pair added west of the partitions"
  }
  puts "Power: $added M8 straps west of the partitions, $vias vias to M9, $stacks stacks to M5 over SRAMs"
}
m8_strip_add
