# One fault in a copy of a routed database

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fault $::env(FAULT)
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc first_signal_net {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2} {
      return $net
    }
  }
  error "no signal net"
}

# A straight wire on one layer, added to the net's own wire
proc add_segment {net layer_name x1 y1 x2 y2} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
  puts "$::env(FAULT): [$net getName] gets a wire on $layer_name from ($x1, $y1) to ($x2, $y2)"
}

proc m7_track {index} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
  return [lindex [$grid getGridX] $index]
}

proc padded_masters {} {
  set masters {}
  set channel [open $::env(PADDING_MASTERS_FILE)]
  foreach line [split [read $channel] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      dict set masters [lindex $line 0] 1
    }
  }
  close $channel
  return $masters
}

# The padded cell nearest the core's middle whose right neighbour, fill and
# decap aside, sits at least one site away
proc padded_pair {} {
  global core
  set masters [padded_masters]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $inst]
  }
  set best ""
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells] - 1} {incr index} {
      set inst [lindex $cells $index 1]
      if {![dict exists $masters [[$inst getMaster] getName]]} continue
      set distance [expr {abs([lindex $cells $index 0] - $middle_x) + abs($y - $middle_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $inst [lindex $cells [expr {$index + 1}] 1]]
        set best_distance $distance
      }
    }
  }
  return $best
}

switch $fault {
  m7_wire {
    # Any M7 wire in the partition
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    add_segment [first_signal_net] M7 $x $y $x [expr {$y + [microns 5]}]
  }
  reserved_wire {
    # On the reserved track nearest the die's middle
    set grid [$block findTrackGrid [$tech findLayer M7]]
    set tracks [$grid getGridX]
    set index [expr {([llength $tracks] / 2) / 4 * 4}]
    set x [lindex $tracks $index]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    add_segment [first_signal_net] M7 $x $y $x [expr {$y + [microns 5]}]
  }
  free_track_wire {
    # Midway between two reserved tracks, which is allowed
    set grid [$block findTrackGrid [$tech findLayer M7]]
    set tracks [$grid getGridX]
    set index [expr {([llength $tracks] / 2) / 4 * 4 + 2}]
    set x [lindex $tracks $index]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    add_segment [first_signal_net] M7 $x $y $x [expr {$y + [microns 5]}]
  }
  supply_pad {
    # A 0.2 um square M7 pad of the ground net on a reserved track
    set grid [$block findTrackGrid [$tech findLayer M7]]
    set tracks [$grid getGridX]
    set x [lindex $tracks [expr {([llength $tracks] / 2) / 4 * 4}]]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    set ground ""
    foreach net [$block getNets] {
      if {[$net getSigType] eq "GROUND"} {
        set ground $net
        break
      }
    }
    set swire [odb::dbSWire_create $ground ROUTED]
    set half [microns 0.1]
    odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}] STRIPE
    puts "$fault: [$ground getName] gets an M7 pad at ($x, $y)"
  }
  clock_on_m2 {
    # The net after the clock port's first buffer runs 20 um on M2 from that buffer
    set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        set driver [[$iterm getInst] getFirstOutput]
        break
      }
    }
    lassign [$driver getAvgXY] found x y
    add_segment [$driver getNet] M2 $x $y [expr {$x + [microns 20]}] $y
  }
  padding_crowded {
    # The padded cell's right neighbour moves left until the two abut
    lassign [padded_pair] padded neighbour
    set status [$neighbour getPlacementStatus]
    $neighbour setPlacementStatus PLACED
    $neighbour setLocation [[$padded getBBox] xMax] [lindex [$neighbour getLocation] 1]
    $neighbour setPlacementStatus $status
    puts "$fault: [$neighbour getName] abuts [$padded getName]"
  }
  fill_in_padding {
    # A fill cell in the free site right of a padded cell, which is allowed
    lassign [padded_pair] padded neighbour
    set box [$padded getBBox]
    set filler [odb::dbInst_create $block [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R] selftest_filler]
    $filler setOrient [$padded getOrient]
    $filler setLocation [$box xMax] [$box yMin]
    $filler setPlacementStatus PLACED
    puts "$fault: selftest_filler placed right of [$padded getName]"
  }
  slvt_over {
    # Every buffer and inverter takes its SLVT master, and so does every
    # other cell after them until 40% of the cells are SLVT
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      lappend cells $inst
    }
    set wanted [expr {int(0.4 * [llength $cells])}]
    set slvt 0
    foreach inst $cells {
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    foreach inst $cells {
      if {$slvt >= $wanted} break
      set name [[$inst getMaster] getName]
      if {![regsub {_(L|R)$} $name _SL slvt_name]} continue
      set slvt_master [[ord::get_db] findMaster $slvt_name]
      if {$slvt_master eq "NULL"} continue
      $inst swapMaster $slvt_master
      incr slvt
    }
    puts "$fault: $slvt of [llength $cells] cells are SLVT"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(BROKEN_DB)
