# Manufacturability report of a routed database: reserved M7 tracks, clock trunk layers, padding

set report_name manufacturability
set report_title "Manufacturability report"
source [file join [file dirname [info script]] common.tcl]

load_level {reserved_layer reserved_one_in clock_ports trunk_layer stub_reach_um padding_sites
  padding_masters_file}
set list_file [file join $project_root $padding_masters_file]
if {![file readable $list_file]} {
  give_up input "$padding_masters_file is missing"
}

set rules [list \
  reserved_tracks [expr {$reserved_one_in > 1 ? "No wire, via or pin of a signal or clock net, and no supply shape, overlaps the wire width of a reserved $reserved_layer track (one in $reserved_one_in of the layer's grid, from the first)." : "No wire, via or pin of any net, supply included, lies on $reserved_layer or above."}] \
  clock_trunk "A trunk net belongs to a clock tree, is driven by a clock port or a tree cell, and has a buffer or inverter among its sinks. Below $trunk_layer it may have wires and vias only within $stub_reach_um um of one of its own pins." \
  padding "No cell other than fill and decap cells lies within $padding_sites site of either side of a cell whose master is listed in $padding_masters_file, in any row that the cell occupies." \
  padding_list "Every master in the design with five or more signal pins is on that list." \
  routed "Every signal and clock net with two or more pins has a wire."]

# Layers
foreach name [list $reserved_layer $trunk_layer] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    give_up rules "$name is not a routing layer"
  }
}
set reserved [$tech findLayer $reserved_layer]
set reserved_level [$reserved getRoutingLevel]
set trunk_level [[$tech findLayer $trunk_layer] getRoutingLevel]

# Every wire and via of a net, as layer level and box. A via gives one box per
# metal layer it covers, and cut layers are left out.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc net_shapes {net} {
  global paths path path_shape
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] via_x via_y
          foreach box [$via getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level == 0} continue
            lappend shapes [list via $level [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
              [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}] 0]
          }
        } else {
          lappend shapes [list wire [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] [$shape getLength]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach part [$via getBoxes] {
          set level [[$part getTechLayer] getRoutingLevel]
          if {$level == 0} continue
          lappend shapes [list via $level [expr {$via_x + [$part xMin]}] [expr {$via_y + [$part yMin]}] \
            [expr {$via_x + [$part xMax]}] [expr {$via_y + [$part yMax]}] 0]
        }
      } else {
        set length [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
        lappend shapes [list wire [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] $length]
      }
    }
  }
  return $shapes
}

# Routed nets
set signal_nets {}
set connecting 0
set unrouted {}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
    continue
  }
  lappend signal_nets $net
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  incr connecting
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
check routed "[expr {$connecting - [llength $unrouted]}] of $connecting signal and clock nets with two or more pins have a wire[expr {[llength $unrouted] ? ", not: [first_few $unrouted]" : ""}]" \
  [expr {$connecting > 0 && [llength $unrouted] == 0}]

# Reserved tracks
if {$reserved_one_in > 1} {
  set grid [$block findTrackGrid $reserved]
  if {$grid eq "NULL"} {
    give_up reserved_tracks "$reserved_layer has no track grid"
  }
  set vertical [expr {[$reserved getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reserved_tracks {}
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_one_in} {
    lappend reserved_tracks [lindex $tracks $index]
  }
  set reserved_tracks [lsort -integer -unique $reserved_tracks]
  set half_width [expr {[$reserved getWidth] / 2}]
}

# A shape is on a reserved track when it overlaps the track's wire width.
proc on_reserved_track {shape} {
  global reserved_one_in reserved_level reserved_tracks half_width vertical
  lassign $shape kind level x_min y_min x_max y_max
  if {$reserved_one_in <= 1} {
    return [expr {$level >= $reserved_level}]
  }
  if {$level != $reserved_level} {
    return 0
  }
  lassign [expr {$vertical ? [list $x_min $x_max] : [list $y_min $y_max]}] low high
  set index [expr {[lsearch -bisect -integer $reserved_tracks [expr {$low - $half_width}]] + 1}]
  if {$index >= [llength $reserved_tracks]} {
    return 0
  }
  return [expr {[lindex $reserved_tracks $index] - $half_width < $high}]
}

set hits [dict create wire 0 via 0 pin 0 supply 0]
set hit_nets {}
foreach net $signal_nets {
  set found 0
  foreach shape [net_shapes $net] {
    if {[on_reserved_track $shape]} {
      dict incr hits [lindex $shape 0]
      set found 1
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[on_reserved_track [list pin $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
          dict incr hits pin
          set found 1
        }
      }
    }
  }
  if {$found} {
    lappend hit_nets [$net getName]
  }
}
foreach net $supply_nets {
  foreach shape [net_shapes $net] {
    if {[on_reserved_track $shape]} {
      dict incr hits supply
      if {[$net getName] ni $hit_nets} {
        lappend hit_nets [$net getName]
      }
    }
  }
}
set hit_count [tcl::mathop::+ {*}[dict values $hits]]
if {$reserved_one_in > 1} {
  set scope "[llength $reserved_tracks] of [llength $tracks] $reserved_layer tracks reserved"
} else {
  set scope "$reserved_layer and above kept free"
}
check reserved_tracks "$scope, shapes on them: $hit_count (wires [dict get $hits wire], vias [dict get $hits via], pins [dict get $hits pin], supply [dict get $hits supply])[expr {[llength $hit_nets] ? ": [first_few $hit_nets]" : ""}]" \
  [expr {$hit_count == 0}]

# Clock trees
# Trees are followed from each clock port through buffers and inverters (one
# signal input, one output) and through clock gates (CLK to GCLK). A tree net
# with a buffer or inverter among its sinks is a trunk net, every other one is
# a leaf net. A dummy load, whose output drives nothing, is not a buffer of the
# tree.
proc is_clock_gate {master} {
  return [expr {[string match ICG* [$master getName]] && [$master findMTerm GCLK] ne "NULL"}]
}

set tree_nets {}
set trunk_nets {}
set missing_ports {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend missing_ports $port
    continue
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $tree_nets $net]} continue
    dict set tree_nets $net 1
    set repeaters 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater $master]} {
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getITermCount] + [[$output getNet] getBTermCount] < 2} {
          continue
        }
        incr repeaters
      } elseif {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    if {$repeaters} {
      lappend trunk_nets $net
    }
  }
}
if {[llength $missing_ports]} {
  give_up clock_trunk "clock ports missing or unconnected: [join $missing_ports {, }]"
}

# Pin-access windows are the net's own pin boxes grown by the stub reach.
proc pin_windows {net reach} {
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  return $windows
}

proc in_window {shape windows} {
  lassign $shape kind level x_min y_min x_max y_max
  foreach window $windows {
    lassign $window low_x low_y high_x high_y
    if {$x_min >= $low_x && $y_min >= $low_y && $x_max <= $high_x && $y_max <= $high_y} {
      return 1
    }
  }
  return 0
}

set reach [expr {round($stub_reach_um * $dbu)}]
set trunk_length 0
set stub_length 0
set bad_length 0
set bad_by_layer {}
set bad_vias 0
set bad_nets {}
set unrouted_trunks 0
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted_trunks
    continue
  }
  set windows [pin_windows $net $reach]
  set bad 0
  foreach shape [net_shapes $net] {
    lassign $shape kind level
    set length [lindex $shape 6]
    if {$level >= $trunk_level} {
      set trunk_length [expr {$trunk_length + $length}]
      continue
    }
    if {[in_window $shape $windows]} {
      set stub_length [expr {$stub_length + $length}]
      continue
    }
    set bad 1
    if {$kind eq "via"} {
      incr bad_vias
    } else {
      set bad_length [expr {$bad_length + $length}]
      dict set bad_by_layer $level [expr {[dict exists $bad_by_layer $level] ? [dict get $bad_by_layer $level] + $length : $length}]
    }
  }
  if {$bad} {
    lappend bad_nets [$net getName]
  }
}
report clock_tree "[dict size $tree_nets] nets from [join $clock_ports {, }], [llength $trunk_nets] of them trunk nets, [expr {[llength $trunk_nets] - $unrouted_trunks}] routed" INFO
if {![llength $trunk_nets]} {
  check clock_trunk "no trunk net, so no clock tree to judge" 0
} else {
  set layer_lengths [lmap level [lsort -integer [dict keys $bad_by_layer]] {
    format "%s %.2f" [[$tech findRoutingLayer $level] getName] [um [dict get $bad_by_layer $level]]
  }]
  check clock_trunk [format "%.2f um on %s and above, %.2f um of stubs, %.2f um%s and %d vias below it elsewhere%s%s" \
    [um $trunk_length] $trunk_layer [um $stub_length] [um $bad_length] \
    [expr {[llength $layer_lengths] ? " ([join $layer_lengths {, }])" : ""}] $bad_vias \
    [expr {$unrouted_trunks ? ", $unrouted_trunks nets without a wire" : ""}] \
    [expr {[llength $bad_nets] ? ": [first_few $bad_nets]" : ""}]] \
    [expr {$unrouted_trunks == 0 && $bad_length == 0 && $bad_vias == 0}]
}

# Padding
set listed {}
set list_channel [open $list_file]
foreach line [split [read $list_channel] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict set listed [lindex $line 0] 1
  }
}
close $list_channel

set unlisted {}
set used_masters {}
foreach inst [$block getInsts] {
  dict set used_masters [$inst getMaster] 1
}
foreach master [dict keys $used_masters] {
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[signal_pin_count $master] >= 5 && ![dict exists $listed [$master getName]]} {
    lappend unlisted [$master getName]
  }
}
check padding_list "[dict size $listed] masters listed, [llength $unlisted] used masters with five or more signal pins missing[expr {[llength $unlisted] ? ": [first_few $unlisted]" : ""}]" \
  [expr {[dict size $listed] > 0 && [llength $unlisted] == 0}]

set padding_sides [padding_sides $listed $padding_sites]
set crowded [dict filter $padding_sides script {name sides} {expr {$sides > 0}}]
set crowded_sides [tcl::mathop::+ 0 {*}[dict values $crowded]]
check padding "[dict size $padding_sides] padded instances, [dict size $crowded] with a cell within $padding_sites site ($crowded_sides sides)[expr {[dict size $crowded] ? ": [first_few [dict keys $crowded]]" : ""}]" \
  [expr {[dict size $padding_sides] > 0 && [dict size $crowded] == 0}]

finish
