# Scan chains of a metal-only ECO's final database, against the base chains

proc fail {message} {
  puts "ECO SCAN CHAINS FAIL: $message"
  exit 1
}

foreach variable {ECO_DB ECO_PATCH BASE_CHAINS CHAINS_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach variable {ECO_DB ECO_PATCH BASE_CHAINS} {
  if {![file readable $::env($variable)]} {
    fail "$::env($variable) is missing"
  }
}
set output $::env(CHAINS_OUT)
file delete -force $output

# Base chains
set base_clock [dict create]
set base_flops [dict create]
set file [open $::env(BASE_CHAINS)]
set line_number 0
foreach line [split [read $file] "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 6 && [lindex $words 0] eq "chain"} {
    dict set base_clock [lindex $words 1] [lindex $words 2]
  } elseif {[llength $words] == 4 && [lindex $words 0] eq "flop"} {
    set count [expr {[dict exists $base_flops [lindex $words 1]] ? [llength [dict get $base_flops [lindex $words 1]]] : 0}]
    if {[lindex $words 2] ne $count} {
      fail "$::env(BASE_CHAINS):$line_number: flop index out of sequence"
    }
    dict lappend base_flops [lindex $words 1] [lindex $words 3]
  } elseif {[llength $words]} {
    fail "$::env(BASE_CHAINS):$line_number: unparsed line: $line"
  }
}
close $file
if {![dict size $base_clock]} {
  fail "$::env(BASE_CHAINS) lists no chain"
}
if {[lsort [dict keys $base_clock]] ne [lsort [dict keys $base_flops]]} {
  fail "$::env(BASE_CHAINS): chain lines and flop lines name different chains"
}

# Spares that the patch takes
set used [dict create]
set file [open $::env(ECO_PATCH)]
set line_number 0
foreach line [split [read $file] "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] ne "use"} continue
  if {[llength $words] != 2} {
    fail "$::env(ECO_PATCH):$line_number: use takes one spare cell"
  }
  dict set used [lindex $words 1] 1
}
close $file

read_db $::env(ECO_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ECO_DB) holds no block"
}

set used_flops {}
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "the patch uses $name, which the database does not hold"
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend used_flops $name
  }
}

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {![[$inst getMaster] isBlock] && $inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan flops whose SI a net reaches, and scan_out ports, directly or through
# the buffers and inverters that repair put on a link
proc chain_successors {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through the tree's buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach name {CLK A} {
      set next [$inst findITerm $name]
      if {$next ne "NULL"} break
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# Chains from scan_in to scan_out
set chain_flops [dict create]
set on_chain [dict create]
foreach chain [lsort -integer [dict keys $base_clock]] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain: no net on scan_in\[$chain\]"
  }
  set net [$port getNet]
  set flops {}
  while 1 {
    set successors [chain_successors $net]
    if {[llength $successors] != 1} {
      set after [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
      fail "chain $chain is broken $after: [llength $successors] scan loads instead of one"
    }
    lassign [lindex $successors 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $object"
      }
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      fail "chain $chain reaches [$object getName] a second time"
    }
    dict set on_chain [$object getName] $chain
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain is broken at [$object getName]: QN is open"
    }
  }
  dict set chain_flops $chain $flops
}

# Against the base: the same flops in the same order, with used spare flops
# between them and no other flop added or lost
set report_lines {}
set flop_lines {}
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set flops [dict get $chain_flops $chain]
  set names [lmap flop $flops {$flop getName}]
  set clock [dict get $base_clock $chain]
  foreach flop $flops name $names {
    set root [clock_root [$flop findITerm CLK]]
    if {$root ne $clock} {
      fail "chain $chain crosses clocks: $name is clocked by [expr {$root eq "" ? "no port" : $root}], the chain by $clock"
    }
  }

  set kept [lmap name $names {expr {$name in $used_flops ? [continue] : $name}}]
  set base [dict get $base_flops $chain]
  set added [lmap name $kept {expr {$name in $base ? [continue] : $name}}]
  set lost [lmap name $base {expr {$name in $kept ? [continue] : $name}}]
  foreach name $added {
    if {[string match spare_g* $name]} {
      fail "$name is on chain $chain but the patch does not use it"
    }
  }
  if {[llength $added]} {
    fail "chain $chain holds [llength $added] flops that are not on the base chain, first [lindex $added 0]"
  }
  if {[llength $lost]} {
    fail "chain $chain lost [llength $lost] flops of the base chain, first [lindex $lost 0]"
  }
  foreach name $kept base_name $base {
    if {$name ne $base_name} {
      fail "chain $chain holds the base chain's flops in another order, from $base_name"
    }
  }

  # A linked spare must share the clock leaf of both its neighbours, since a
  # link between leaves got no hold repair.
  foreach index [lsearch -all -exact [lmap name $names {expr {$name in $used_flops}}] 1] {
    set spare [lindex $flops $index]
    set neighbours [lmap position [list [expr {$index - 1}] [expr {$index + 1}]] {
      expr {$position >= 0 && $position < [llength $flops] ? [lindex $flops $position] : [continue]}
    }]
    foreach neighbour $neighbours {
      if {[leaf $neighbour] ne [leaf $spare]} {
        fail "[$spare getName] on chain $chain is on clock leaf [leaf $spare], its neighbour [$neighbour getName] on [leaf $neighbour]"
      }
    }
    set before [expr {$index > 0 ? [lindex $names [expr {$index - 1}]] : "scan_in\[$chain\]"}]
    set after [expr {$index < [llength $names] - 1 ? [lindex $names [expr {$index + 1}]] : "scan_out\[$chain\]"}]
    puts "[$spare getName]: on chain $chain between $before and $after, clock leaf [leaf $spare]"
  }

  puts [format "chain %d %s %d flops, base %d" $chain $clock [llength $names] [llength $base]]
  lappend report_lines "chain $chain $clock [llength $names] [lindex $names 0] [lindex $names end]"
  set index 0
  foreach name $names {
    lappend flop_lines "flop $chain $index $name"
    incr index
  }
}

# Used spare flops left off the chains
foreach name $used_flops {
  if {![dict exists $on_chain $name]} {
    puts "$name: off every chain, with its D, SI, SE, CLK and QN stuck-at faults untested"
  }
}

set file [open $output.new w]
puts $file [join [concat $report_lines $flop_lines] "\n"]
close $file
file rename -force $output.new $output
puts "ECO SCAN CHAINS PASS: [dict size $chain_flops] chains, [llength $used_flops] used spare flops, written to $output"
