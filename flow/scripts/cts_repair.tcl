# After the clock tree: SRAM clock pins, propagated constraints and timing repair

set block [ord::get_db_block]

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock input of a tree buffer or a clock gate
proc clock_input {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [input_pin $inst]
}

proc is_buffer_or_inverter {inst} {
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# A leaf buffer of the register tree drives registers and reaches the clock
# port through buffers and inverters only, never through a clock gate.
proc is_register_leaf {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    return 0
  }
  set registers 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  while {$registers} {
    if {![is_buffer_or_inverter $inst]} {
      return 0
    }
    set driver [[[input_pin $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
  }
  return 0
}

# Partition clock pins
# Each partition gets a buffer of its own in front of its clk pin, fed from
# the net after the clock input buffer. The top's own tree then moves behind a
# chain of buffers, one stage at a time, until its registers' mean arrival
# matches the partitions' pin arrival plus their own insertion delay.
proc slow_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow } [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [slow_arrival $pin]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A clock buffer at (x, y) on input_net; returns its output net
proc clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [input_pin $buffer] connect $input_net
  [$buffer getFirstOutput] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Repeaters from (x0, y0) towards (x1, y1), along x first, so that no wire
# is longer than 80 um; returns the last net and the repeaters
proc clock_repeaters {prefix x0 y0 x1 y1 input_net} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set steps [expr {max(1, int(ceil($length / double([ord::microns_to_dbu 80.0]))))}]
  set net $input_net
  set repeaters {}
  for {set step 1} {$step < $steps} {incr step} {
    set distance [expr {$length * $step / double($steps)}]
    if {$distance <= abs($dx)} {
      set x [expr {$x0 + ($dx < 0 ? -$distance : $distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($distance - abs($dx))}]
    }
    set net [clock_buffer $prefix$step $x $y $net]
    lappend repeaters [[ord::get_db_block] findInst $prefix$step]
  }
  return [list $net $repeaters]
}

# Buffers from (x0, y0) to (x1, y1), at most 80 um apart
proc clock_route {name x0 y0 x1 y1 input_net} {
  lassign [clock_repeaters ${name}_repeater_ $x0 $y0 $x1 $y1 $input_net] net
  return [clock_buffer $name $x1 $y1 $net]
}

# Halves of the pin list from a node at (x, y), down to one buffer a pin
proc feed_partitions {name x y input_net pins spine_x} {
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] pin_x pin_y iterm
    $iterm connect [clock_route ${name}_pin $x $y $pin_x $pin_y $input_net]
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {0 1} {
    if {[llength $group] == 1} {
      feed_partitions ${name}_$side $x $y $input_net $group $spine_x
      continue
    }
    set group_y [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
    set net [clock_route ${name}_$side $x $y $spine_x $group_y $input_net]
    feed_partitions ${name}_$side $spine_x $group_y $net $group $spine_x
  }
}

# Trunk-fed drivers
# A clock buffer whose input net is a trunk net keeps its size in the ECO,
# since a new master would move its input pin under the fixed trunk wires. In
# release 1.1 six such buffers ended 66 to 104 ps at the slow corner after
# routing, over the ECO's 62 ps. Five drove trunk nets and one an SRAM's clock
# pins, and the placement estimate with the M5 wire after this stage read
# them at 66 to 89 ps, within a fifth of the routed figure. So each buffer that
# drives a trunk net or macro clock pins is sized here, before the balancing
# below and again after the tree edits: while the slew at its loads exceeds
# 45 ps at the slow corner with the M5 wire, it takes the next drive of the
# ladder, up to BUFx24. Leaf buffers keep the tree builder's size, which left
# none of them slow, and the balanced spine and delay chain at the top keep
# theirs. Each round measures again, since a larger buffer loads the net
# above it.
proc is_trunk_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && [is_buffer_or_inverter [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc load_slew {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets [[$output getNet] getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A net whose loads are only tree buffers, inverters and macro clock pins
proc drives_no_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![is_buffer_or_inverter $inst]} {
      return 0
    }
  }
  return 1
}

proc size_trunk_drivers {label} {
  set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set target 45.0
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  set resized [dict create]
  set settled [dict create]
  set last [dict create]
  set checked 0
  set worst 0
  set worst_name none
  for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    sta::find_delays
    set changed 0
    set tried [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || ![is_buffer_or_inverter $inst]} continue
      if {![is_trunk_net [[input_pin $inst] getNet]]} continue
      if {[regexp {^(clkbuf_spine|clock_top_delay)} [$inst getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || ![drives_no_register [$output getNet]]} continue
      set name [$inst getName]
      set position [lsearch -exact $ladder [[$inst getMaster] getName]]
      if {$position < 0 || [dict exists $settled $name]} continue
      set slew [load_slew $inst]
      if {$round == 1} {
        incr checked
        if {$slew > $worst} {
          set worst $slew
          set worst_name $name
        }
      }

      # A step that gained under 5% goes back: the wire, not the driver,
      # sets that net's slew, and the larger input only loads the net above.
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] previous_master previous_slew
        if {$slew > 0.95 * $previous_slew} {
          $inst swapMaster [[ord::get_db] findMaster $previous_master]
          dict set settled $name 1
          incr changed
          continue
        }
      }
      if {$slew <= $target || $position == [llength $ladder] - 1} continue
      if {![dict exists $resized $name]} {
        dict set resized $name [list [[$inst getMaster] getName] $slew]
      }
      dict set tried $name [list [[$inst getMaster] getName] $slew]
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$position + 1}]]]
      incr changed
    }
    set last $tried
    if {!$changed} break
  }
  estimate_parasitics -placement
  sta::find_delays
  set count 0
  dict for {name before} $resized {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] getName] eq [lindex $before 0]} continue
    puts [format "Clock: trunk-fed %s %s %.1f ps, now %s %.1f ps (%s)" $name {*}$before \
      [[$inst getMaster] getName] [load_slew $inst] $label]
    incr count
  }
  puts [format "Clock: %d trunk-fed drivers of trunk nets and macros, worst %.1f ps at %s, %d resized (%s)" \
    $checked $worst $worst_name $count $label]
}

size_trunk_drivers "after the tree builder"

if {[llength $::partition_clock_pins] > 0} {
  set insertion_file [open $::env(PARTITION_INSERTION_FILE)]
  if {![regexp {mean ([0-9.]+)} [read $insertion_file] -> partition_insertion]} {
    utl::error FLW 930 "No mean insertion delay in $::env(PARTITION_INSERTION_FILE)"
  }
  close $insertion_file

  # The clock input buffer is the one load of the port net
  set port_net [[$block findBTerm clk] getNet]
  set clock_input [[lindex [$port_net getITerms] 0] getInst]
  set root_net [[$clock_input getFirstOutput] getNet]
  lassign [$clock_input getLocation] root_x root_y
  set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

  # Top tree behind a net of its own
  set top_net [odb::dbNet_create $block clk_top_tree]
  $top_net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $top_net
    }
  }
  set first [odb::dbInst_create $block $buffer_master clock_top_delay_0]
  [input_pin $first] connect $root_net
  [$first getFirstOutput] connect $top_net
  $first setLocation $root_x [expr {$root_y + 2 * [$buffer_master getHeight]}]
  $first setPlacementStatus PLACED
  set delay_stages [list $first]

  # Spine
  # A trunk runs from the clock input to a node west of the partition column,
  # level with the middle of the column, and splits there in halves down to a
  # buffer in front of each partition's clk pin. Every branch of a level has
  # the same length, and a repeater stands at least every 80 um.
  set pins {}
  set spine_x ""
  foreach entry $::partition_clock_pins {
    lassign $entry inst_name pin_name
    set partition [$block findInst $inst_name]
    set iterm [$partition findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set x [expr {[[$partition getBBox] xMin] - 2 * [$buffer_master getWidth]}]
    lappend pins [list $x $y $iterm]
    if {$spine_x eq "" || $x - 4 * [$buffer_master getWidth] < $spine_x} {
      set spine_x [expr {$x - 4 * [$buffer_master getWidth]}]
    }
  }
  set pins [lsort -integer -index 1 $pins]
  set spine_y [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]
  set spine_net [clock_route clkbuf_spine $root_x $root_y $spine_x $spine_y $root_net]
  feed_partitions clkbuf_spine $spine_x $spine_y $spine_net $pins $spine_x

  # Delay chain
  # A stage is added while the top's registers are early by more than about
  # half a stage.
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  for {set stage 1} {$stage <= 24} {incr stage} {
    estimate_parasitics -placement
    report_worst_slack -max
    set top_mean [mean_register_arrival]
    set pin_arrivals [lmap entry $::partition_clock_pins {slow_arrival [get_pins [join $entry /]]}]
    set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
    set shortfall [expr {$pin_mean + $partition_insertion - $top_mean}]
    puts [format "Clock: %d delay stages, top registers %.1f ps, partition pins %.1f + %.1f ps inside, top early by %.1f ps" \
      [llength $delay_stages] $top_mean $pin_mean $partition_insertion $shortfall]
    if {$shortfall < 10.0} break

    set last [lindex $delay_stages end]
    set net [odb::dbNet_create $block clk_top_delay_$stage]
    $net setSigType CLOCK
    set output [$last getFirstOutput]
    $output disconnect
    $output connect $net
    set next [odb::dbInst_create $block $buffer_master clock_top_delay_$stage]
    [input_pin $next] connect $net
    [$next getFirstOutput] connect $top_net
    lassign [$last getLocation] last_x last_y
    $next setLocation $last_x [expr {$last_y + [$buffer_master getHeight]}]
    $next setPlacementStatus PLACED
    lappend delay_stages $next
  }
}

# Late leaves
# The tree builder joins a small cluster of registers far from the rest to
# the nearest branch of its last level, and the buffers that then repair the
# long wire put those registers up to 100 ps behind the others (at the top,
# the room_seen registers beside the partitions' pins). It also takes a clock
# gate's CLK pin as a sink like any register, so the gate's own delay of
# about 50 ps puts its registers that much behind the ungated ones. A leaf
# (a register leaf buffer or a clock gate) whose registers come more than
# 20 ps after the mean of clk's registers is fed instead from the nearest tree
# buffer, within 80 um, whose output comes early enough for the leaf's
# registers to meet the mean. The move is made at the highest buffer of the
# branch that serves that leaf alone.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clk_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock full_name}]
    if {"clk" in $clocks} {
      lappend pins $pin
    }
  }
  return $pins
}

# The nearest clock buffer within radius um of node whose output arrives early
# enough for the leaf's registers, fed through node, to meet the mean
proc earlier_parent {node leaf leaf_mean clk_mean radius} {
  set block [ord::get_db_block]
  set input [clock_input $node]
  set own_delay [expr {$leaf_mean - [slow_arrival [get_pins "[$node getName]/[[$input getMTerm] getName]"]]}]
  set target [expr {$clk_mean - $own_delay}]
  lassign [$node getLocation] node_x node_y
  set limit [ord::microns_to_dbu $radius]
  set best ""
  foreach inst [$block getInsts] {
    if {$inst eq $leaf || $inst eq $node || [[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {^(clock_input|clock_top_delay|clkbuf_spine|clkbuf_sram)} [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$distance > $limit} continue
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {$cell eq "" || ![get_property $cell is_buffer]} continue
    if {[is_register_leaf $inst]} continue
    set arrival [slow_arrival [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]
    if {$arrival eq "" || $arrival < $target - 30.0 || $arrival > $target} continue
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return $best
}

# Buffers left with no load on a branch that lost its leaf go, from net up
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![is_buffer_or_inverter [$driver getInst]]} break
    set driver [$driver getInst]
    set upper_net [[input_pin $driver] getNet]
    puts "Clock: [$driver getName] left without loads, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper_net
  }
}

set arrivals {}
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[is_clock_gate $inst]} {
    set output [$inst findITerm GCLK]
  } elseif {[is_register_leaf $inst]} {
    set output [$inst getFirstOutput]
  } else {
    continue
  }
  if {[$output getNet] eq "NULL"} continue
  set pins [clk_register_pins [$output getNet]]
  if {![llength $pins]} continue
  set leaf_arrivals [lmap pin $pins {slow_arrival $pin}]
  lappend arrivals {*}$leaf_arrivals
  lappend leaves [list $inst [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]]
}
set clk_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set moved 0
set unfed {}
foreach entry $leaves {
  lassign $entry leaf leaf_mean
  if {$leaf_mean - $clk_mean <= 20.0} continue
  # The branch moves from the highest buffer that serves this leaf alone,
  # within 80 um of it. Failing that, the leaf itself moves, within 80 um too:
  # a top leaf moved 149 um had 159 ps of slew at its input after routing and
  # clocked its registers last of all.
  set top_node $leaf
  while 1 {
    set upper [[[clock_input $top_node] getNet] getFirstOutput]
    if {$upper eq "NULL"} break
    set upper [$upper getInst]
    set loads 0
    foreach iterm [[[$upper getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || ![is_buffer_or_inverter $upper] || [is_clock_gate $upper]} break
    if {[regexp {^(clock_input|clock_top_delay|clkbuf_spine)} [$upper getName]]} break
    set top_node $upper
  }
  set best ""
  foreach {node radius} [list $top_node 80.0 $leaf 80.0] {
    set best [earlier_parent $node $leaf $leaf_mean $clk_mean $radius]
    if {$best ne ""} break
  }
  if {$best eq ""} {
    puts [format "Clock: leaf %s is %.1f ps late and has no earlier buffer near it" [$leaf getName] [expr {$leaf_mean - $clk_mean}]]
    lappend unfed $leaf
    continue
  }
  lassign $best best best_distance
  set input [clock_input $node]
  set old_net [$input getNet]
  $input disconnect
  $input connect [[$best getFirstOutput] getNet]
  incr moved
  remove_unloaded $old_net
  puts [format "Clock: leaf %s, %.1f ps late, now fed through %s from %s, %.1f um away" [$leaf getName] \
    [expr {$leaf_mean - $clk_mean}] [$node getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
puts [format "Clock: %d late leaves fed from earlier buffers, clk register mean %.1f ps" $moved $clk_mean]
if {$moved} {
  estimate_parasitics -placement
}

# Wide leaves
# The tree builder now and then leaves a leaf's registers spread over 50 um in
# a row, and that leaf wire on the signal layers broke the 60 ps clock slew
# limit at the typical corner. A leaf whose sinks spread over more than 40 um
# (half the perimeter of their box) is split in two along the longer side of
# that box, the far part on a copy of the buffer fed from the same net, and
# each buffer stands at the centre of its part. The cut is where the larger of
# the two parts' spreads is least: a cut at the median put two registers of a
# cluster 40 um away into the other part, and their wire reached 104 ps of
# slew at TT.
proc sink_spread {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
set wide_limit [ord::microns_to_dbu 40.0]
set split_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![is_register_leaf $inst]} continue
  set net [[$inst getFirstOutput] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] < 2} continue
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= $wide_limit} continue

  set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half ""
  set best_spread ""
  for {set cut 1} {$cut < [llength $sinks]} {incr cut} {
    set spread [expr {max([sink_spread [lrange $sinks 0 [expr {$cut - 1}]]], \
      [sink_spread [lrange $sinks $cut end]])}]
    if {$best_spread eq "" || $spread < $best_spread} {
      set best_spread $spread
      set half $cut
    }
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  $copy_net setSigType CLOCK
  [input_pin $copy] connect [[input_pin $inst] getNet]
  [$copy getFirstOutput] connect $copy_net
  foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] buffer [list $inst $copy] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      if {$buffer eq $copy} {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "Clock: leaf %s spread over %.1f um, split in two (%d and %d sinks, at most %.1f um each)" \
    [$inst getName] [ord::dbu_to_microns [expr {$width + $height}]] $half \
    [expr {[llength $sinks] - $half}] [ord::dbu_to_microns $best_spread]]
  incr split_count
}
puts "Clock: $split_count wide leaves split"

# Far leaves
# A late leaf with no earlier buffer within 80 um gets a feed of its own. At
# the top, six room_seen registers beside a partition's pins hung on a
# repair buffer 190 um away: 86.6 ps late at the tree, and after routing
# 171 ps of slew at the leaf's input and 76.6 ps of port register skew
# against a 55.6 ps limit. Such a leaf, and the part split off it, is fed by
# a chain of repeaters at most 80 um apart from a clock buffer of the tree,
# chosen so that the leaf's registers land on the mean of clk's registers:
# the chain is built from the best candidate by an estimate of its delay,
# measured, and built again from the next best while the leaf's registers are
# more than 10 ps off the mean (at most four tries; the best one stays).
# Buffers left without loads on the old branch go.
proc leaf_mean_arrival {leaf} {
  if {[is_clock_gate $leaf]} {
    set output [$leaf findITerm GCLK]
  } else {
    set output [$leaf getFirstOutput]
  }
  set arrivals [lmap pin [clk_register_pins [$output getNet]] {slow_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_arrival {inst iterm} {
  return [slow_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
}

# Repeaters from the source's output to the leaf's clock input, along x first
proc far_feed {name source leaf} {
  lassign [[$source getFirstOutput] getAvgXY] found x0 y0
  set input [clock_input $leaf]
  lassign [$input getAvgXY] found x1 y1
  lassign [clock_repeaters ${name}_ $x0 $y0 $x1 $y1 [[$source getFirstOutput] getNet]] net repeaters
  $input disconnect
  $input connect $net
  return $repeaters
}

proc undo_far_feed {leaf old_net repeaters} {
  set input [clock_input $leaf]
  $input disconnect
  $input connect $old_net
  foreach repeater [lreverse $repeaters] {
    set net [[$repeater getFirstOutput] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
}

set far_leaves {}
foreach leaf $unfed {
  lappend far_leaves $leaf
  set copy [$block findInst "[$leaf getName]_split"]
  if {$copy ne "NULL"} {
    lappend far_leaves $copy
  }
}
set far_fed 0
if {[llength $far_leaves]} {
  estimate_parasitics -placement
  set stage_delay 25.0
  foreach leaf $far_leaves {
    set input [clock_input $leaf]
    set old_net [$input getNet]
    set leaf_mean [leaf_mean_arrival $leaf]
    set own_delay [expr {$leaf_mean - [pin_arrival $leaf $input]}]
    set target [expr {$clk_mean - $own_delay}]
    lassign [$input getAvgXY] found leaf_x leaf_y
    set candidates {}
    foreach inst [$block getInsts] {
      if {$inst eq $leaf || [[$inst getMaster] getType] ne "CORE"} continue
      if {[regexp {^(clock_input|clock_top_delay|clkbuf_spine|clkbuf_sram)} [$inst getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
      if {$output eq [$old_net getFirstOutput]} continue
      set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
      if {$cell eq "" || ![get_property $cell is_buffer] || [is_register_leaf $inst]} continue
      set arrival [pin_arrival $inst $output]
      if {$arrival eq ""} continue
      lassign [$output getAvgXY] found x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      set repeaters [expr {max(1, int(ceil($distance / double([ord::microns_to_dbu 80.0])))) - 1}]
      lappend candidates [list $inst $arrival $repeaters $distance]
    }
    set best ""
    set tried {}
    for {set try 1} {$try <= 4} {incr try} {
      # Best candidate by the estimate, nearer first among equals
      set pick ""
      foreach candidate $candidates {
        lassign $candidate inst arrival repeaters distance
        if {$inst in $tried} continue
        set error [expr {abs($arrival + $repeaters * $stage_delay - $target)}]
        set key [expr {$error + 0.05 * [ord::dbu_to_microns $distance]}]
        if {$pick eq "" || $key < [lindex $pick 1]} {
          set pick [list $candidate $key]
        }
      }
      if {$pick eq ""} break
      lassign [lindex $pick 0] source arrival repeaters distance
      lappend tried $source
      set chain [far_feed "clkbuf_far_${far_fed}_$try" $source $leaf]
      estimate_parasitics -placement
      set late [expr {[leaf_mean_arrival $leaf] - $clk_mean}]
      set reached [pin_arrival $leaf $input]
      if {[llength $chain]} {
        set stage_delay [expr {($reached - $arrival) / [llength $chain]}]
      }
      puts [format "Clock: far leaf %s from %s (%d repeaters, %.1f um): %.1f ps off the mean" [$leaf getName] \
        [$source getName] [llength $chain] [ord::dbu_to_microns $distance] $late]
      if {$best eq "" || abs($late) < abs([lindex $best 0])} {
        set best [list $late $source]
      }
      undo_far_feed $leaf $old_net $chain
      if {abs($late) <= 10.0} break
    }
    if {$best eq ""} {
      utl::error FLW 931 "Far leaf [$leaf getName] has no clock buffer to feed it"
    }
    lassign $best late source
    far_feed "clkbuf_far_${far_fed}" $source $leaf
    remove_unloaded $old_net
    estimate_parasitics -placement
    puts [format "Clock: far leaf %s now fed from %s, %.1f ps off the mean" [$leaf getName] [$source getName] \
      [expr {[leaf_mean_arrival $leaf] - $clk_mean}]]
    incr far_fed
  }
}
puts "Clock: $far_fed far leaves fed by repeaters"

# Far clock gates
# A clock gate stands at its registers' centre, and the tree builder may still
# hang it on a leaf buffer far away. That leaf wire is routed on the signal
# layers, whose delay the placement estimate at M5 misses: 64 line registers
# came 70 ps late after routing, behind gates 50 to 80 um from their leaf. A
# buffer that serves the far gate alone moves beside it. Otherwise the gate
# gets a copy of its buffer beside it, fed from that buffer's input net.
set far_limit [ord::microns_to_dbu 20.0]
set far_count 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {![is_buffer_or_inverter $driver]} continue
  if {[regexp {^(clock_input|clock_top_delay|clkbuf_spine)} [$driver getName]]} continue
  lassign [$clock_pin getAvgXY] found x y
  lassign [[$driver getFirstOutput] getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} continue

  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set width [[$driver getMaster] getWidth]
  if {$loads == 1} {
    set buffer $driver
  } else {
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_gate_$far_count"]
    set gate_net [odb::dbNet_create $block "clknet_gate_$far_count"]
    $gate_net setSigType CLOCK
    [input_pin $buffer] connect [[input_pin $driver] getNet]
    [$buffer getFirstOutput] connect $gate_net
    $clock_pin disconnect
    $clock_pin connect $gate_net
  }
  $buffer setLocation [expr {$x - 2 * $width}] $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: gate %s was %.1f um from %s, now on %s beside it" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] [$driver getName] [$buffer getName]]
  incr far_count
}
puts "Clock: $far_count far clock gates fed from a buffer beside them"
estimate_parasitics -placement

# SRAM clock pins
# Each SRAM gets a leaf buffer of its own next to its clock pins, a copy of
# the nearest leaf buffer of the register tree, so that its pin sees a short
# wire and no register leaf carries the pin's 25 fF. The copy is fed from the
# net one level above that leaf. With the heavier load it then clocks the SRAM
# close to the registers' mean arrival, a little ahead of the registers that
# write it, which keeps hold buffers off the SRAM inputs.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [is_register_leaf $inst]} {
    lappend leaf_buffers $inst
  }
}
set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $macro_pins {
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm [lindex $pin_names 0]]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  set parent $nearest
  set upper [[[input_pin $nearest] getNet] getFirstOutput]
  if {$upper ne "NULL"} {
    set parent [$upper getInst]
  }
  [input_pin $buffer] connect [[input_pin $parent] getNet]
  [$buffer getFirstOutput] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }

  # Outside the macro, in front of the pin edge
  set box [$macro getBBox]
  set width [[$buffer getMaster] getWidth]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - 2 * $width}]
  } else {
    set buffer_x [expr {[$box xMax] + $width}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/{%s} on clkbuf_sram_%d (%s), fed from the input of %s above leaf %s, %.1f um away" \
    $inst_name [join $pin_names ,] $index [[$buffer getMaster] getName] [$parent getName] [$nearest getName] \
    [ord::dbu_to_microns $nearest_distance]]
  incr index
}

# Trunk-fed drivers added above: SRAM leaves, gate feeds and repeaters
size_trunk_drivers "after the tree edits"

# Scan links within clock leaves
source $::env(PROJECT_FLOW)/scripts/scan_reorder.tcl

# Propagated constraints
# The flow SDC is read again with the tree in place, so that the port delays
# count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair
# Setup is repaired to 20 ps of slack, left for routing and extraction. The
# margin is set here, since the flow variable also drives the floorplan's
# repair.
set ::env(SETUP_SLACK_MARGIN) 20
set before_hold {}
repair_timing_helper -setup
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing_helper -hold

# Hold buffers of this stage, split by whether they feed an SRAM input
# directly or through other buffers and inverters
proc reaches_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[is_buffer_or_inverter $inst] && [reaches_macro [[$inst getFirstOutput] getNet]]} {
      return 1
    }
  }
  return 0
}
set on_macros 0
set elsewhere 0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} continue
  if {[reaches_macro [[$inst getFirstOutput] getNet]]} {
    incr on_macros
  } else {
    incr elsewhere
  }
}
set hold_file [open $::env(REPORTS_DIR)/4_cts_hold_buffers.txt w]
puts $hold_file "hold_buffers_sram_inputs $on_macros"
puts $hold_file "hold_buffers_elsewhere   $elsewhere"
close $hold_file
puts "Clock: $on_macros hold buffers ahead of SRAM inputs, $elsewhere elsewhere"

# Legalization and supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
