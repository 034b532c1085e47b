# Only the nets that the patch changed may differ from the start DEF in pins or wires
# usage: tclsh metal_eco_wires.tcl START.def FINAL.def CHANGED_NETS.txt

lassign $argv start_path final_path changed_path

# Nets and special nets of a DEF: name to {pins wires}
proc def_nets {path} {
  set nets [dict create]
  set file [open $path]
  set section ""
  set statement ""
  set sections 0
  while {[gets $file line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^(SPECIALNETS|NETS) \d+ ;} $line -> section]} {
        incr sections
      }
      continue
    }
    if {[string match "END $section*" $line]} {
      set section ""
      continue
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} continue
    set tokens [regexp -all -inline {\S+} $statement]
    set statement ""
    set name "$section [lindex $tokens 1]"
    set first [lsearch -regexp $tokens {^(ROUTED|FIXED|COVER|SHIELD)$}]
    if {$first < 0} {
      set first [llength $tokens]
    }
    set pins [lsort [regexp -all -inline {\( \S+ \S+ \)} [join [lrange $tokens 2 [expr {$first - 1}]]]]]
    dict set nets $name [list $pins [lrange $tokens $first end]]
  }
  close $file
  if {$sections != 2} {
    puts stderr "$path: no NETS or SPECIALNETS section"
    exit 1
  }
  return $nets
}

set start [def_nets $start_path]
set final [def_nets $final_path]
set changed [dict create]
set file [open $changed_path]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne ""} {
    dict set changed "NETS $name" 1
  }
}
close $file

set wires_moved {}
set pins_moved {}
set unexpected {}
foreach name [lsort -unique [concat [dict keys $start] [dict keys $final]]] {
  set before [expr {[dict exists $start $name] ? [dict get $start $name] : {missing missing}}]
  set after [expr {[dict exists $final $name] ? [dict get $final $name] : {missing missing}}]
  set wires_differ [expr {[lindex $before 1] ne [lindex $after 1]}]
  set pins_differ [expr {[lindex $before 0] ne [lindex $after 0]}]
  if {$wires_differ} {
    lappend wires_moved $name
  }
  if {$pins_differ} {
    lappend pins_moved $name
  }
  if {($wires_differ || $pins_differ) && ![dict exists $changed $name]} {
    lappend unexpected $name
  }
}

puts "Nets in the start DEF: [dict size $start], in the final DEF: [dict size $final]"
puts "Nets changed by the patch: [dict size $changed]"
puts "Nets with other wires: [llength $wires_moved]"
foreach name $wires_moved {
  puts "  $name"
}
puts "Nets with other pins: [llength $pins_moved]"
foreach name $pins_moved {
  puts "  $name"
}
puts "Nets that differ but were not changed by the patch: [llength $unexpected]"
foreach name $unexpected {
  puts "  $name"
}
exit [expr {[llength $unexpected] > 0}]
