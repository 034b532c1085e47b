# Spare-cell report of a routed database

set report_name spares
set eco_patch [expr {[info exists ::env(REPORT_ECO_PATCH)] ? $::env(REPORT_ECO_PATCH) : ""}]
set report_title [expr {$eco_patch eq "" ? "Spare-cell report" : "Spare-cell report after a metal-only ECO"}]
source [file join [file dirname [info script]] common.tcl]

load_level {spare_prefix spare_clock spare_reach_um spare_share_max_pct spare_exempt_east_of
  spare_exempt_halo_um padding_sites}

# Group content
# Function, master and the group's tie net that holds the inputs
set functions {
  tielo TIELOx1 ""
  tiehi TIEHIx1 ""
  nor2_0 NOR2x1 lo
  nor2_1 NOR2x1 lo
  inv_small INVx1 lo
  inv_large INVx3 lo
  buf BUFx3 lo
  xor2 XOR2x2 lo
  ao22 AO22x1 lo
  nand2_0 NAND2x1 hi
  nand2_1 NAND2x1 hi
  flop SDFHx1 lo
}
set function_names [lmap {function master tie} $functions {set function}]
set flavour _ASAP7_75t_L
set tie_masters {lo TIELOx1 hi TIEHIx1}

set exempt_rule [expr {$spare_exempt_east_of eq "" ? "" : " At this level, cells whose centre lies east of the\
  west edge of the $spare_exempt_east_of column less $spare_exempt_halo_um um (channels and the east strip) get\
  no group, so they are reported apart and not judged."}]
set rules [list \
  spare_* "Every group ${spare_prefix}<N> holds one cell of each function, named ${spare_prefix}<N>_<function>, on the master shown." \
  groups "A group is complete when all [llength $function_names] functions are present. Every group must be complete, and no other cell carries the prefix." \
  spare_share "Spares over placed standard cells (spares included, no taps, endcaps, fill or decap), at most $spare_share_max_pct %." \
  group_reach "From the centre of every placed standard cell that is not a spare, tap, endcap, fill or decap cell to the centre of the nearest complete group, at most $spare_reach_um um.$exempt_rule" \
  padding "No cell other than fill and decap lies within $padding_sites site of either side of a spare with five or more signal pins, in any row that it occupies." \
  tie_inputs "Every spare input other than the flop's CLK is on its own group's tie net (NAND inputs on _hi, the rest on _lo), driven by a TIEHI or TIELO cell." \
  open_outputs "Every spare output, the tie cells aside, has no net or a net with no other pin." \
  tie_nets "Each tie net is driven by its own group's tie cell alone and reaches no pin outside the group." \
  flop_clock "Every spare flop's CLK net is driven by a buffer or inverter, and buffers and inverters alone lead from it back to the $spare_clock port, so no clock gate is on the way." \
  flop_scan "Every spare flop has D, SI and SE on its group's tie-low net and QN open, so it is on no scan chain." \
  dont_touch "Every spare gate, tie cells included, is dont_touch. The flop is left free for the tree builder." \
  placement "Every spare is placed FIRM, LOCKED or FIXED."]
if {$eco_patch ne ""} {
  lappend rules \
    eco "The spares that the patch's use lines take are judged as logic by used_inputs and used_outputs. tie_inputs, open_outputs, flop_scan and dont_touch then cover every other spare, so a spare that the patch does not use must still be untouched. group_reach counts only groups with no used cell and is reported, not judged, since the placement that it holds was judged on the release's database and an ECO can't change it. function_reach measures to unused spares." \
    patch "Every line of the patch is read (use SPARE, connect INST/PIN NET, disconnect INST/PIN, reroute NET), every use line names a spare of this database, and every pin of a spare that the patch connects belongs to a spare taken by an earlier use line." \
    patch_pins "Every pin that the patch names is on the net of its last connect line, or open after a disconnect line." \
    used "Each used spare with its group, function and pins, and the farthest cell that it joins: the driver of each input net and every load of its output net. Distances are Manhattan, between cell centres, or the pin's centre on a partition or macro." \
    used_inputs "Every input of a used spare, the flop's CLK included, is on a net with a driver. An input may stay on a tie net only where a connect line of the patch puts it there, and the report names it." \
    used_outputs "Every output of a used spare drives at least one load." \
    remaining "Unused spares left for the next ECO, by function." \
    free_groups "Groups of which no cell is used."
}

# Spares by group
set groups {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $spare_prefix $name] != 0} continue
  if {![regexp {^([0-9]+)_(.+)$} [string range $name [string length $spare_prefix] end] -> group function] \
      || $function ni $function_names || [dict exists $groups $group $function]} {
    lappend strays $name
    continue
  }
  dict set groups $group $function $inst
}
set spares {}
dict for {group members} $groups {
  lappend spares {*}[dict values $members]
}

foreach {function master tie} $functions {
  set found {}
  dict for {group members} $groups {
    if {[dict exists $members $function]} {
      lappend found [dict get $members $function]
    }
  }
  set masters [lsort -unique [lmap inst $found {[$inst getMaster] getName}]]
  check spare_$function "[llength $found] [expr {[llength $masters] ? [join $masters {, }] : "cells"}]" \
    [expr {[llength $found] > 0 && [llength $found] == [dict size $groups] && $masters eq [list $master$flavour]}]
}

set incomplete {}
dict for {group members} $groups {
  if {[dict size $members] < [llength $function_names]} {
    lappend incomplete $spare_prefix$group
  }
}
set complete [expr {[dict size $groups] - [llength $incomplete]}]
check groups "[dict size $groups] groups, $complete complete[expr {[llength $incomplete] ? ", not: [first_few $incomplete]" : ""}][expr {[llength $strays] ? ", other cells with the prefix: [first_few $strays]" : ""}]" \
  [expr {[dict size $groups] > 0 && [llength $incomplete] == 0 && [llength $strays] == 0}]

# Patch of a metal-only ECO
# Names are compared as the patch writes them, backslashes included, because
# the ECO stage looks them up in the database the same way.
set used {}
set patch_pins {}
if {$eco_patch ne ""} {
  require_files {patch REPORT_ECO_PATCH}
  set spare_of {}
  dict for {group members} $groups {
    dict for {function inst} $members {
      dict set spare_of [$inst getName] [list $group $function]
    }
  }
  set channel [open $eco_patch]
  set patch_lines [split [read $channel] "\n"]
  close $channel

  set problems {}
  set counts {use 0 connect 0 disconnect 0 reroute 0}
  set line_number 0
  foreach line $patch_lines {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0]/[llength $words] {
      use/2 {
        if {[dict exists $spare_of [lindex $words 1]]} {
          dict set used [lindex $words 1] $line_number
        } else {
          lappend problems "line $line_number uses [lindex $words 1], which is no spare here"
        }
      }
      connect/3 -
      disconnect/2 {
        set pin [lindex $words 1]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$slash < 0 || $inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
          lappend problems "line $line_number names no pin of this database ($pin)"
          continue
        }
        set owner [$inst getName]
        if {[dict exists $spare_of $owner] && (![dict exists $used $owner] || [dict get $used $owner] > $line_number)} {
          lappend problems "line $line_number touches $owner before or without its use line"
        }
        dict set patch_pins $pin [lindex $words 2]
      }
      reroute/2 {
        if {[$block findNet [lindex $words 1]] eq "NULL"} {
          lappend problems "line $line_number reroutes [lindex $words 1], which is no net here"
        }
      }
      default {
        give_up patch "line $line_number not read: $line"
      }
    }
    dict incr counts [lindex $words 0]
  }
  set lines_read [tcl::mathop::+ {*}[dict values $counts]]
  if {$lines_read == 0} {
    give_up patch "$eco_patch holds no patch line"
  }
  check patch "[join [lmap {command count} $counts {list $count $command}] {, }] lines[expr {[llength $problems] ? ", [first_few $problems]" : ""}]" \
    [expr {[llength $problems] == 0}]

  set wrong {}
  dict for {pin wanted} $patch_pins {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$found ne $wanted} {
      lappend wrong "$pin on [expr {$found eq "" ? "no net" : $found}]"
    }
  }
  check patch_pins "[dict size $patch_pins] pins named by the patch, [expr {[dict size $patch_pins] - [llength $wrong]}] as it leaves them[expr {[llength $wrong] ? ", not: [first_few $wrong]" : ""}]" \
    [expr {[dict size $patch_pins] > 0 && [llength $wrong] == 0}]
}

# Used spares
proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [um $x] [um $y]]
    }
  }
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

if {$eco_patch ne ""} {
  set tie_pattern "^[string map {* \\*} $spare_prefix]\[0-9\]+_(lo|hi)$"
  set input_total 0
  set loose_inputs {}
  set tied_inputs {}
  set output_total 0
  set idle_outputs {}
  foreach name [dict keys $used] {
    set inst [$block findInst $name]
    lassign [dict get $spare_of $name] group function
    set here [pin_point [lindex [$inst getITerms] 0]]
    set joins {}
    set farthest -1
    set farthest_name ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      lappend joins "$pin [expr {$net eq "NULL" ? "open" : [$net getName]}]"
      set others {}
      if {[$mterm getIoType] eq "OUTPUT"} {
        incr output_total
        if {$net ne "NULL"} {
          foreach load [$net getITerms] {
            if {[$load getInst] ne $inst && [$load isInputSignal]} {
              lappend others [list [pin_point $load] [[$load getInst] getName]]
            }
          }
          foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
              lappend others [list [port_point $port] [$port getName]]
            }
          }
        }
        if {![llength $others]} {
          lappend idle_outputs "$name/$pin"
        }
      } else {
        incr input_total
        if {$net eq "NULL"} {
          lappend loose_inputs "$name/$pin (open)"
          continue
        }
        if {[regexp $tie_pattern [$net getName]]} {
          if {[dict exists $patch_pins $name/$pin] && [dict get $patch_pins $name/$pin] eq [$net getName]} {
            lappend tied_inputs "$name/$pin ([$net getName])"
          } else {
            lappend loose_inputs "$name/$pin (left on [$net getName])"
          }
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend others [list [pin_point $driver] [[$driver getInst] getName]]
        }
        foreach port [$net getBTerms] {
          if {[$port getIoType] eq "INPUT"} {
            lappend others [list [port_point $port] [$port getName]]
          }
        }
        if {![llength $others]} {
          lappend loose_inputs "$name/$pin ([$net getName] undriven)"
        }
      }
      foreach other $others {
        set distance [manhattan $here [lindex $other 0]]
        if {$distance > $farthest} {
          set farthest $distance
          set farthest_name [lindex $other 1]
        }
      }
    }
    set reach [expr {$farthest < 0 ? "joins no cell" : [format "farthest %.1f um (%s)" $farthest $farthest_name]}]
    report used "$name (group $group, $function), $reach, pins [join $joins {, }]" INFO
  }
  check used_inputs "[dict size $used] used spares, $input_total inputs, [expr {$input_total - [llength $loose_inputs]}] on driven nets[expr {[llength $tied_inputs] ? ", tied by the patch: [join $tied_inputs {, }]" : ""}][expr {[llength $loose_inputs] ? ", not: [first_few $loose_inputs]" : ""}]" \
    [expr {[llength $loose_inputs] == 0}]
  check used_outputs "$output_total outputs of used spares, [expr {$output_total - [llength $idle_outputs]}] with a load[expr {[llength $idle_outputs] ? ", not: [first_few $idle_outputs]" : ""}]" \
    [expr {[llength $idle_outputs] == 0}]
}
set unused_word [expr {$eco_patch eq "" ? "" : "unused "}]

# Share of the cells
set logic {}
set cells 0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string first $spare_prefix [$inst getName]] == 0} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend logic $inst
  }
}
if {$cells == 0} {
  give_up spare_share "the database holds no placed standard cell"
}
set spare_cells [expr {$cells - [llength $logic]}]
set share [expr {100.0 * $spare_cells / $cells}]
check spare_share [format "%.2f %% (%d spares of %d cells, at most %.1f %%)" $share $spare_cells $cells $spare_share_max_pct] \
  [expr {$spare_cells > 0 && $share <= $spare_share_max_pct}]
report spare_area [format "%.2f %% (%.1f of %.1f um2 of standard cells)" [expr {100.0 * $spare_area / $cell_area}] \
  $spare_area $cell_area] INFO

# Reach
# Distances run between box centres, in um.
proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc nearest {x y points} {
  set best Inf
  set best_name ""
  foreach {px py name} $points {
    set distance [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
    if {$distance < $best} {
      set best $distance
      set best_name $name
    }
  }
  return [list [expr {sqrt($best)}] $best_name]
}

set group_points {}
set function_points {}
set partly_used {}
dict for {group members} $groups {
  if {"$spare_prefix$group" in $incomplete} continue
  set left 0
  foreach inst [dict values $members] {
    incr left [expr {![dict exists $used [$inst getName]]}]
  }
  if {$left < [dict size $members]} {
    lappend partly_used "$spare_prefix$group ($left of [dict size $members] left)"
    dict for {function inst} $members {
      if {![dict exists $used [$inst getName]]} {
        dict lappend function_points $function {*}[centre [$inst getBBox]] [$inst getName]
      }
    }
    continue
  }
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  dict for {function inst} $members {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    dict lappend function_points $function {*}[centre $box] [$inst getName]
  }
  lappend group_points [um [expr {($x_min + $x_max) / 2.0}]] [um [expr {($y_min + $y_max) / 2.0}]] $spare_prefix$group
}
if {![llength $group_points]} {
  give_up group_reach "no complete group to measure to"
}
if {$eco_patch ne ""} {
  set left {}
  foreach {function master tie} $functions {
    set count [expr {[dict exists $function_points $function] ? [llength [dict get $function_points $function]] / 3 : 0}]
    lappend left "$function $count"
  }
  report remaining "[expr {[llength $spares] - [dict size $used]}] unused spares: [join $left {, }]" INFO
  report free_groups "[expr {[llength $group_points] / 3}] of [dict size $groups] groups with no cell used[expr {[llength $partly_used] ? ", partly used: [join $partly_used {, }]" : ""}]" INFO
}

set exempt_x Inf
if {$spare_exempt_east_of ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $spare_exempt_east_of} {
      set exempt_x [expr {min($exempt_x, [um [[$inst getBBox] xMin]] - $spare_exempt_halo_um)}]
    }
  }
  if {$exempt_x == Inf} {
    give_up rules "no instance of $spare_exempt_east_of marks the exempt region"
  }
}

# Worst distance for each region, to a group and to each function
set worst {}
foreach region {covered exempt} {
  dict set worst $region count 0
  foreach key [concat group $function_names] {
    dict set worst $region $key {-1 "" ""}
  }
}
foreach inst $logic {
  lassign [centre [$inst getBBox]] x y
  set region [expr {$x >= $exempt_x ? "exempt" : "covered"}]
  dict set worst $region count [expr {[dict get $worst $region count] + 1}]
  foreach key [concat group [dict keys $function_points]] {
    lassign [nearest $x $y [expr {$key eq "group" ? $group_points : [dict get $function_points $key]}]] distance target
    if {$distance > [lindex [dict get $worst $region $key] 0]} {
      dict set worst $region $key [list $distance [$inst getName] $target]
    }
  }
}

proc function_figures {region} {
  global worst functions
  set figures {}
  foreach {function master tie} $functions {
    lassign [dict get $worst $region $function] distance
    lappend figures [expr {$distance < 0 ? "$function none" : [format "%s %.1f" $function $distance]}]
  }
  return "[join $figures {, }] um"
}

lassign [dict get $worst covered group] distance name target
if {[dict get $worst covered count] == 0} {
  give_up group_reach "no logic cell to measure from"
}
# A metal-only ECO cannot move a spare, so after one the reach is reported
# against the limit that the release's own database was held to, not judged.
if {$eco_patch eq ""} {
  check group_reach [format "largest %.2f um, at most %.1f um (%s to %s), over %d cells" $distance $spare_reach_um \
    $name $target [dict get $worst covered count]] [expr {$distance <= $spare_reach_um}]
} else {
  report group_reach [format "largest %.2f um to a group with no cell used (%s to %s), over %d cells, %.1f um at placement" \
    $distance $name $target [dict get $worst covered count] $spare_reach_um] INFO
}
report function_reach "largest to a $spare_prefix*_<function>: [function_figures covered]" INFO
if {$spare_exempt_east_of ne ""} {
  lassign [dict get $worst exempt group] distance name target
  report exempt_cells [format "%d cells east of %.2f um, not judged" [dict get $worst exempt count] $exempt_x] INFO
  if {[dict get $worst exempt count]} {
    report exempt_reach [format "largest %.2f um to a group (%s to %s)" $distance $name $target] INFO
    report exempt_function "largest to a $spare_prefix*_<function>: [function_figures exempt]" INFO
  }
}

# Padding
set padded_masters {}
foreach inst $spares {
  if {[signal_pin_count [$inst getMaster]] >= 5} {
    dict set padded_masters [[$inst getMaster] getName] 1
  }
}
set padded 0
set crowded {}
dict for {name sides} [padding_sides $padded_masters $padding_sites] {
  if {[string first $spare_prefix $name] != 0} continue
  incr padded
  if {$sides} {
    lappend crowded $name
  }
}
check padding "$padded spares with five or more signal pins, [llength $crowded] with a cell within $padding_sites site[expr {[llength $crowded] ? ": [first_few $crowded]" : ""}]" \
  [expr {$padded > 0 && [llength $crowded] == 0}]

# Ties and open outputs
# A tie net must have the group's own tie cell as its one driver.
proc tie_driver_ok {net tie} {
  global tie_masters flavour
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [$net getBTermCount]} {
    return 0
  }
  set inst [[lindex $drivers 0] getInst]
  regexp {^(.*)_[a-z]+$} [$net getName] -> group
  return [expr {[$inst getName] eq "${group}_tie$tie" && [[$inst getMaster] getName] eq "[dict get $tie_masters $tie]$flavour"}]
}

set input_count 0
set bad_inputs {}
set flop_pins {}
set outputs 0
set no_net 0
set alone 0
set joined {}
dict for {group members} $groups {
  dict for {function inst} $members {
    if {[dict exists $used [$inst getName]]} continue
    set tie [lindex $functions [expr {[lsearch -exact $functions $function] + 2}]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$tie eq ""} continue
        incr outputs
        if {$net eq "NULL"} {
          incr no_net
        } elseif {[$net getITermCount] + [$net getBTermCount] == 1} {
          incr alone
        } else {
          lappend joined "[$inst getName]/$pin"
        }
        if {$function eq "flop"} {
          dict set flop_pins [$inst getName] $pin [expr {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] == 1}]
        }
        continue
      }
      if {$function eq "flop" && $pin eq "CLK"} continue
      incr input_count
      set wanted $spare_prefix${group}_$tie
      set ok [expr {$net ne "NULL" && [$net getName] eq $wanted && [tie_driver_ok $net $tie]}]
      if {!$ok} {
        lappend bad_inputs "[$inst getName]/$pin ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
      }
      if {$function eq "flop"} {
        dict set flop_pins [$inst getName] $pin [expr {$ok && $tie eq "lo"}]
      }
    }
  }
}
check tie_inputs "$input_count ${unused_word}spare inputs, [expr {$input_count - [llength $bad_inputs]}] on their own group's driven tie net[expr {[llength $bad_inputs] ? ", not: [first_few $bad_inputs]" : ""}]" \
  [expr {$input_count > 0 && [llength $bad_inputs] == 0}]
check open_outputs "$outputs ${unused_word}spare outputs, $no_net without a net, $alone on a net of their own, [llength $joined] joined to other pins[expr {[llength $joined] ? ": [first_few $joined]" : ""}]" \
  [expr {$outputs > 0 && [llength $joined] == 0}]

set tie_count 0
set bad_nets {}
dict for {group members} $groups {
  foreach tie {lo hi} {
    set name $spare_prefix${group}_$tie
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend bad_nets "$name (missing)"
      continue
    }
    incr tie_count
    set outside {}
    foreach iterm [$net getITerms] {
      set owner [[$iterm getInst] getName]
      if {[dict exists $patch_pins $owner/[[$iterm getMTerm] getName]]} continue
      if {[string first $spare_prefix${group}_ $owner] != 0} {
        lappend outside $owner
      }
    }
    if {![tie_driver_ok $net $tie] || [llength $outside]} {
      lappend bad_nets "$name[expr {[llength $outside] ? " (reaches [lindex $outside 0])" : ""}]"
    }
  }
}
check tie_nets "$tie_count tie nets, [expr {$tie_count - [llength $bad_nets]}] driven by their own tie cell alone and kept within the group[expr {[llength $bad_nets] ? ", not: [first_few $bad_nets]" : ""}]" \
  [expr {$tie_count > 0 && [llength $bad_nets] == 0}]

# Spare flops
# The clock is followed from CLK back through buffers and inverters to the
# port, and any other driver on the way stops the trace.
proc clock_levels {iterm} {
  global spare_clock
  set net [$iterm getNet]
  set levels 0
  while {$net ne "NULL" && $levels < 100} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $spare_clock} {
        return [expr {$levels ? $levels : "on the $spare_clock port net"}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "[$net getName] undriven"
    }
    set master [[$driver getInst] getMaster]
    if {![is_repeater $master]} {
      return "[[$driver getInst] getName] ([$master getName])"
    }
    set net [[[$driver getInst] findITerm [[lindex [signal_terms $master INPUT] 0] getName]] getNet]
    incr levels
  }
  return "no path"
}

set flops {}
dict for {group members} $groups {
  if {[dict exists $members flop]} {
    lappend flops [dict get $members flop]
  }
}
set level_counts {}
set unclocked {}
set scanned {}
set scan_count 0
foreach inst $flops {
  set levels [clock_levels [$inst findITerm CLK]]
  if {[string is integer $levels]} {
    lappend level_counts $levels
  } else {
    lappend unclocked "[$inst getName]: $levels"
  }
  if {[dict exists $used [$inst getName]]} continue
  incr scan_count
  set pins [dict get $flop_pins [$inst getName]]
  if {[dict size $pins] != 4 || 0 in [dict values $pins]} {
    lappend scanned [$inst getName]
  }
}
set level_counts [lsort -integer $level_counts]
check flop_clock "[llength $flops] spare flops, [llength $level_counts] behind buffers and inverters only[expr {[llength $level_counts] ? " ([join [lsort -unique [list [lindex $level_counts 0] [lindex $level_counts end]]] { to }] levels)" : ""}][expr {[llength $unclocked] ? ", not: [first_few $unclocked]" : ""}]" \
  [expr {[llength $flops] > 0 && [llength $unclocked] == 0}]
check flop_scan "$scan_count ${unused_word}spare flops, [expr {$scan_count - [llength $scanned]}] with D, SI and SE tied low and QN open[expr {[llength $scanned] ? ", not: [first_few $scanned]" : ""}]" \
  [expr {$scan_count > 0 && [llength $scanned] == 0}]

# Dont-touch and placement
set gates 0
set touchable {}
set fixed_flops 0
set status_counts {}
set loose {}
set released 0
foreach inst $spares {
  if {[string match *_flop [$inst getName]]} {
    incr fixed_flops [$inst isDoNotTouch]
  } elseif {[dict exists $used [$inst getName]]} {
    incr released
  } else {
    incr gates
    if {![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
  }
  set status [$inst getPlacementStatus]
  dict incr status_counts $status
  if {$status ni {FIRM LOCKED FIXED}} {
    lappend loose [$inst getName]
  }
}
check dont_touch "$gates ${unused_word}spare gates, [expr {$gates - [llength $touchable]}] dont_touch[expr {[llength $touchable] ? ", not: [first_few $touchable]" : ""}], $fixed_flops of [llength $flops] flops dont_touch[expr {$eco_patch ne "" ? ", $released used gates released" : ""}]" \
  [expr {$gates > 0 && [llength $touchable] == 0}]
check placement "[llength $spares] spares ([join [lmap {status count} $status_counts {list $status $count}] {, }])[expr {[llength $loose] ? ", not firm: [first_few $loose]" : ""}]" \
  [expr {[llength $spares] > 0 && [llength $loose] == 0}]

finish
