# Scan chains stitched by location after global placement
#
# SCAN_CHAIN_CLOCKS lists each clock port with the chains it owns, for example
# "clk 0 1 2 hclk 3". Each clock's flops follow a serpentine through strips of
# the core and are cut into equal runs, one for each chain. SDFH has only QN,
# so every stage inverts. A synchronizer's first stage is always followed by
# its second stage, so that its QN never reaches any other flop or a port.

set block [ord::get_db_block]
set strip_height 10.0
set dbu [$block getDbUnitsPerMicron]

# Clock port that drives a pin, through clock gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

# The flop that a synchronizer's first stage feeds, directly or through one inverter
proc scan_sync_follower {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set next_queue {}
    foreach net $queue {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {$inst eq $flop} continue
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[$pin isInputSignal]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next_queue [$out getNet] }
          }
        }
      }
    }
    set queue $next_queue
  }
  utl::error FLW 912 "No second stage found after synchronizer flop [$flop getName]"
}

# Scan flops by clock
set clock_flops [dict create]
set sync_first {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 910 "Scan flop [$inst getName] has no clock port behind its clock pin"
  }
  dict lappend clock_flops $root $inst
  if {[string match */u_*sync/stage1* [$inst getName]]} {
    lappend sync_first $inst
  }
}

# Second stages travel with their first stage
set follower_of [dict create]
set followers [dict create]
foreach flop $sync_first {
  set second [scan_sync_follower $flop]
  dict set follower_of $flop $second
  dict set followers $second 1
}

set report_lines {}
set chain_flops [dict create]
set clock_spec $::env(SCAN_CHAIN_CLOCKS)
set clock_name ""
set clock_chains [dict create]
foreach word $clock_spec {
  if {[string is integer -strict $word]} {
    dict lappend clock_chains $clock_name $word
  } else {
    set clock_name $word
  }
}
foreach root [dict keys $clock_flops] {
  if {![dict exists $clock_chains $root]} {
    utl::error FLW 911 "Scan flops on clock $root have no chain in SCAN_CHAIN_CLOCKS"
  }
}

# Serpentine order for each clock
dict for {root chains} $clock_chains {
  set units {}
  foreach flop [dict get $clock_flops $root] {
    if {[dict exists $followers $flop]} continue
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set strip [expr {int($y / $strip_height)}]
    set key [expr {$strip % 2 == 0 ? $x : -$x}]
    set members [list $flop]
    if {[dict exists $follower_of $flop]} { lappend members [dict get $follower_of $flop] }
    lappend units [list $strip $key $members]
  }
  set units [lsort -real -index 1 $units]
  set units [lsort -integer -index 0 $units]
  set ordered {}
  foreach unit $units {
    lappend ordered {*}[lindex $unit 2]
  }

  # Equal runs, never splitting a synchronizer pair
  set total [llength $ordered]
  set count [llength $chains]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set stop [expr {($total * ($index + 1)) / $count}]
    if {$stop < $total && [dict exists $followers [lindex $ordered $stop]]} { incr stop }
    dict set chain_flops [lindex $chains $index] [list $root [lrange $ordered $start [expr {$stop - 1}]]]
    set start $stop
  }
}

# Stitch
foreach chain [lsort -integer [dict keys $chain_flops]] {
  lassign [dict get $chain_flops $chain] root flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 913 "Ports scan_in\[$chain\] or scan_out\[$chain\] missing"
  }
  if {[llength $flops] == 0} {
    utl::error FLW 914 "Chain $chain has no flops"
  }
  if {[lsearch -exact $sync_first [lindex $flops end]] >= 0} {
    utl::error FLW 915 "Chain $chain would end on a synchronizer's first stage"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low; the tie cell goes and the port takes the last QN
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    foreach pin [$old_net getITerms] {
      set inst [$pin getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous

  lappend report_lines "chain $chain $root [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}

# Chain report for the scan shift simulation and the target check
set report [open $::env(RESULTS_DIR)/scan_chains_place.txt w]
foreach line $report_lines {
  puts $report $line
}
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set index 0
  foreach flop [lindex [dict get $chain_flops $chain] 1] {
    puts $report "flop $chain $index [$flop getName]"
    incr index
  }
}
close $report
foreach line $report_lines {
  puts "Scan $line"
}
