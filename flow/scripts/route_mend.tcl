# Route mend on the routed database after the timing ECO.
#
# Clock trunk nets that the ECO's detailed routing left without a wire are
# routed again along their own guides. The top's clk and clk_tree5134, both
# on the clock input buffer, came out of the ECO without a wire after hold
# buffers of the input ports were placed beside that buffer; the cause was
# not traced inside the router. The guides, from the trunk's own global
# route, hold the new wire to M5 and above away from the pins' global
# routing cells.
#
# Each net of the list (MEND_LIST) loses its wire and is routed again, with
# keep-out boxes that its new wire must avoid. A line of the list is a net, a
# layer and a box in microns; a net may have several lines. Lines starting
# with # are comments. The nets keep the guides of their first route.

read_db $::env(MEND_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set keepouts {}
set file [open $::env(MEND_LIST)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 6} {
    utl::error FLW 960 "Route mend: line $line_number of $::env(MEND_LIST) is not a net, a layer and a box"
  }
  lassign $line name layer_name x0 y0 x1 y1
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "Route mend: no net $name in the database"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    utl::error FLW 962 "Route mend: $layer_name is not a routing layer"
  }
  if {![llength [$net getGuides]]} {
    utl::error FLW 963 "Route mend: net $name has no guides to route along"
  }
  lappend keepouts [list $net $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
}
close $file

# Trunk nets: clock nets with a buffer or an inverter among their loads, as
# the trunk routing finds them
proc mend_is_trunk_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock]
        && ([string match BUF* [$master getName]] || [string match INV* [$master getName]])} {
      return 1
    }
  }
  return 0
}
set trunk_nets [lmap net [$block getNets] {
  if {![mend_is_trunk_net $net]} continue
  set net
}]
set open_trunk [lmap net $trunk_nets {
  if {[$net getWire] ne "NULL"} continue
  if {![llength [$net getGuides]]} {
    utl::error FLW 966 "Route mend: trunk net [$net getName] has neither a wire nor guides"
  }
  set net
}]
puts "Route mend: [llength $open_trunk] of [llength $trunk_nets] trunk nets without a wire: [lmap net $open_trunk {$net getName}]"

if {![llength $keepouts] && ![llength $open_trunk]} {
  puts "Route mend: nothing to do"
  exit
}

set nets [lsort -unique [lmap keepout $keepouts {lindex $keepout 0}]]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set obstructions [lmap keepout $keepouts {
  lassign $keepout net layer x0 y0 x1 y1
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}]
puts "Route mend: [llength $nets] listed nets, [llength $obstructions] keep-outs"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(CLOCK_TOP_LAYER)
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_5_mend_drc.rpt
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Every listed net has a wire again, and no shape of it on a keep-out's
# layer meets the keep-out
proc mend_boxes {net} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
          [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}
foreach net [concat $nets $trunk_nets] {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 964 "Route mend: net [$net getName] was left without a wire"
  }
}
# The trunk nets routed here, shape by shape below M5, for the run's log
set m5_level [[$tech findLayer M5] getRoutingLevel]
foreach net $open_trunk {
  foreach box [mend_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    if {[$layer getRoutingLevel] >= $m5_level || [$layer getRoutingLevel] == 0} continue
    puts [format "Route mend: trunk %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] [$layer getName] \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
}
foreach keepout $keepouts {
  lassign $keepout net layer k_x0 k_y0 k_x1 k_y1
  foreach box [mend_boxes $net] {
    lassign $box box_layer x0 y0 x1 y1
    if {$box_layer ne $layer || $x0 >= $k_x1 || $x1 <= $k_x0 || $y0 >= $k_y1 || $y1 <= $k_y0} continue
    utl::error FLW 965 "Route mend: net [$net getName] meets its keep-out on [$layer getName]"
  }
}
write_db $::env(MEND_DB)
puts "Route mend: [llength $nets] listed nets and [llength $open_trunk] trunk nets routed"
