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
    if {[info exists ::env(SPARE_PREFIX)] && [string first $::env(SPARE_PREFIX) [$net getName]] == 0} continue
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2} {
      return $net
    }
  }
  error "no signal net"
}

proc spare_cell {group function} {
  set inst [[ord::get_db_block] findInst $::env(SPARE_PREFIX)${group}_$function]
  if {$inst eq "NULL"} {
    error "no spare $::env(SPARE_PREFIX)${group}_$function"
  }
  return $inst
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
    # Cells take their SLVT masters until 40% of the cells are SLVT. Spare
    # gates are dont_touch, so they keep theirs.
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
      if {[$inst isDoNotTouch]} continue
      set name [[$inst getMaster] getName]
      if {![regsub {_(L|R)$} $name _SL slvt_name]} continue
      set slvt_master [[ord::get_db] findMaster $slvt_name]
      if {$slvt_master eq "NULL"} continue
      $inst swapMaster $slvt_master
      incr slvt
    }
    puts "$fault: $slvt of [llength $cells] cells are SLVT"
  }
  spare_input_open {
    # One input of a spare NOR2 comes off its tie net
    set inst [spare_cell 0 nor2_0]
    set net [[$inst findITerm A] getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    [$inst findITerm A] disconnect
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    puts "$fault: [$inst getName]/A disconnected"
  }
  spare_output_joined {
    # A spare inverter's output joins a logic net
    set inst [spare_cell 0 inv_small]
    set net [first_signal_net]
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch 1
    puts "$fault: [$inst getName]/Y joins [$net getName]"
  }
  spare_group_removed {
    # The group nearest the core's middle goes, with its tie nets
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set best ""
    foreach inst [$block getInsts] {
      if {![string match $::env(SPARE_PREFIX)*_tielo [$inst getName]]} continue
      set group [string range [$inst getName] 0 end-6]
      lassign [$inst getLocation] x y
      set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    set ties [lmap tie {lo hi} {$block findNet ${best}_$tie}]
    foreach net $ties {
      $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
      if {[string match ${best}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    foreach net $ties {
      odb::dbNet_destroy $net
    }
    puts "$fault: $best removed"
  }
  spare_flop_on_port {
    # A spare flop's clock goes back to the port net, as before the tree
    set inst [spare_cell 0 flop]
    set clock [[$block findBTerm $::env(CLOCK_PORT)] getNet]
    [$inst findITerm CLK] connect $clock
    puts "$fault: [$inst getName]/CLK on [$clock getName]"
  }
  spare_loose {
    # A spare gate loses dont_touch and its locked placement
    set inst [spare_cell 0 xor2]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    puts "$fault: [$inst getName] placed and touchable"
  }
  spare_crowded {
    # A new inverter abuts the left edge of a spare AO22
    set spare [spare_cell 0 ao22]
    set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
    set box [$spare getBBox]
    set neighbour [odb::dbInst_create $block $master selftest_neighbour]
    $neighbour setOrient [$spare getOrient]
    $neighbour setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
    $neighbour setPlacementStatus PLACED
    puts "$fault: selftest_neighbour abuts [$spare getName]"
  }
  eco_input_tied {
    # An input of a spare that the patch uses goes back to its tie net
    set inst [$block findInst $::env(SPARE)]
    set tie [$block findNet $::env(TIE_NET)]
    $tie setDoNotTouch 0
    [$inst findITerm $::env(PIN)] connect $tie
    $tie setDoNotTouch 1
    puts "$fault: $::env(SPARE)/$::env(PIN) on $::env(TIE_NET)"
  }
  eco_output_idle {
    # The output of a spare that the patch uses comes off its net
    set inst [$block findInst $::env(SPARE)]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        puts "$fault: $::env(SPARE)/[[$iterm getMTerm] getName] disconnected"
      }
    }
  }
  eco_unused_touched {
    # A spare that the patch does not use gets a logic net on one input
    set inst [$block findInst $::env(SPARE)]
    set net [first_signal_net]
    set iterm [$inst findITerm $::env(PIN)]
    set tie [$iterm getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $iterm connect $net
    $tie setDoNotTouch 1
    $inst setDoNotTouch 1
    puts "$fault: $::env(SPARE)/$::env(PIN) on [$net getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(BROKEN_DB)
