# Metal-only ECO: spare-cell connections on a final database

# Routing of nets in a DEF, as a dictionary from each net's name without the
# DEF's escapes to its paths. A path is its layer, a taper flag and items
# {point x y ext} (ext -1 where none is given), {via name} and
# {rect x0 y0 x1 y1}. An empty names dictionary reads every net.
proc def_routing {path names} {
  set routing [dict create]
  set file [open $path]
  set in_nets 0
  set statement ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    append statement " " $line
    if {![regexp {;\s*$} $line]} continue
    set tokens [regexp -all -inline {\S+} $statement]
    set statement ""
    set name [string map {\\ ""} [lindex $tokens 1]]
    if {[dict size $names] && ![dict exists $names $name]} continue
    set paths {}
    set index [lsearch -regexp $tokens {^(ROUTED|FIXED|COVER)$}]
    if {$index < 0 || [lindex $tokens [expr {$index - 1}]] ne "+"} {
      dict set routing $name {}
      continue
    }
    set count [llength $tokens]
    set path {}
    while {$index < $count} {
      set token [lindex $tokens $index]
      if {$token in {ROUTED FIXED COVER NEW}} {
        if {[llength $path]} {
          lappend paths $path
        }
        set layer [lindex $tokens [incr index]]
        set taper 0
        if {[lindex $tokens [expr {$index + 1}]] eq "TAPER"} {
          set taper 1
          incr index
        }
        set path [list $layer $taper]
        set x ""
        set y ""
        incr index
      } elseif {$token eq "("} {
        set end [lsearch -start $index $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        set ext [expr {[llength $values] > 2 ? [lindex $values 2] : -1}]
        lappend path [list point $x $y $ext]
        set index [expr {$end + 1}]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
        lappend path [list rect $x0 $y0 $x1 $y1]
        incr index 7
      } elseif {$token in {";" "+"}} {
        break
      } elseif {$token in {VIRTUAL MASK STYLE TAPERRULE}} {
        utl::error FLW 970 "Metal ECO: DEF routing keyword $token on net $name is not read"
      } else {
        lappend path [list via $token]
        incr index
      }
    }
    if {[llength $path]} {
      lappend paths $path
    }
    dict set routing $name $paths
  }
  close $file
  if {!$in_nets} {
    utl::error FLW 971 "Metal ECO: no NETS section in $path"
  }
  return $routing
}

proc find_via {block name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 972 "Metal ECO: via $name is in neither the technology nor the block"
  }
  return [list block $via]
}

if {[info exists ::env(METAL_ECO_STEP)] && $::env(METAL_ECO_STEP) eq "route"} {

  # Scratch session from the DEF
  # On the final database the router also moves wires of nets that it was
  # not asked to route, whatever their wire type or dont_touch. Nets read
  # from a DEF have no guides, and the router then leaves their wires alone.
  # It still sweeps the whole block, about 20 minutes at 4 threads on the
  # partition. With the held nets as special wires it took one, but sign-off
  # then found corner spacing violations (M2.S.6, M3.S.6) at the new wires.
  set scratch $::env(METAL_ECO_SCRATCH)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $scratch/patched.def
  set block [ord::get_db_block]

  set changed [dict create]
  set file [open $scratch/nets.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
  }
  close $file

  # Held nets are special during global routing, which then routes only the
  # changed nets, and regular again for detailed routing, which checks every
  # rule against them. With no guides, their wires are left in place.
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [string map {\\ ""} [$net getName]]]} continue
    $net setSpecial
    lappend held $net
  }
  puts "Metal ECO: [llength $held] nets held, [dict size $changed] to route"

  # Changed nets only
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(CLOCK_TOP_LAYER)
  global_route -allow_congestion -verbose
  foreach net $held {
    $net clearSpecial
  }
  detailed_route -output_drc $scratch/drc.rpt -droute_end_iter 64 -verbose 1
  write_def $scratch/routed.def
  exit
}

# Patch lines, in the format of the header of eco/bnd_carrier.eco
set start_time [clock seconds]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set patch_file [open $::env(ECO_PATCH)]
set patch [split [read $patch_file] "\n"]
close $patch_file

set changed [dict create]
set used [dict create]
proc patch_pin {block text line_number} {
  set slash [string last / $text]
  set inst [$block findInst [string range $text 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    utl::error FLW 974 "Metal ECO: patch line $line_number: no instance for pin $text"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 975 "Metal ECO: patch line $line_number: no pin $text"
  }
  if {[$inst isDoNotTouch]} {
    utl::error FLW 976 "Metal ECO: patch line $line_number: [$inst getName] is dont_touch (a spare not taken by use)"
  }
  return $iterm
}

# A spare's tie net is dont_touch, which odb enforces on disconnect, so the
# flag is cleared around it.
proc patch_disconnect {iterm changed_name} {
  upvar $changed_name changed
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  dict set changed [$net getName] $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

set line_number 0
foreach line $patch {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    use {
      if {[llength $words] != 2} {
        utl::error FLW 977 "Metal ECO: patch line $line_number: use takes one spare cell"
      }
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL" || ![string match spare_g* [lindex $words 1]]} {
        utl::error FLW 978 "Metal ECO: patch line $line_number: [lindex $words 1] is not a spare cell"
      }
      $inst setDoNotTouch 0
      dict set used [$inst getName] 1
    }
    connect {
      if {[llength $words] != 3} {
        utl::error FLW 977 "Metal ECO: patch line $line_number: connect takes a pin and a net"
      }
      set iterm [patch_pin $block [lindex $words 1] $line_number]
      patch_disconnect $iterm changed
      set net [$block findNet [lindex $words 2]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $words 2]]
      }
      if {[$net isSpecial] || [$net isDoNotTouch]} {
        utl::error FLW 979 "Metal ECO: patch line $line_number: net [lindex $words 2] is special or dont_touch"
      }
      $iterm connect $net
      dict set changed [$net getName] $net
    }
    reroute {
      if {[llength $words] != 2} {
        utl::error FLW 977 "Metal ECO: patch line $line_number: reroute takes a net"
      }
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL" || [$net isSpecial]} {
        utl::error FLW 986 "Metal ECO: patch line $line_number: no signal net [lindex $words 1]"
      }
      dict set changed [$net getName] $net
    }
    disconnect {
      if {[llength $words] != 2} {
        utl::error FLW 977 "Metal ECO: patch line $line_number: disconnect takes a pin"
      }
      patch_disconnect [patch_pin $block [lindex $words 1] $line_number] changed
    }
    default {
      utl::error FLW 980 "Metal ECO: patch line $line_number: unknown command [lindex $words 0]"
    }
  }
}
puts "Metal ECO: [dict size $used] spare cells used, [dict size $changed] nets changed"
set file [open $::env(RESULTS_DIR)/6_0_metal_eco_nets.txt w]
puts -nonewline $file [join [lsort [dict keys $changed]] "\n"]
close $file

# Old wires of the changed nets
# The DEF reader gives names without escapes (acc_wdata[8], not
# acc_wdata\[8\]), so the nets to route are keyed that way.
set to_route [dict create]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    puts "Metal ECO: net $name has no pin left and is removed"
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  } elseif {$pins > 1} {
    dict set to_route [string map {\\ ""} $name] $name
  }
}

# Routing in a scratch session
if {[dict size $to_route]} {
  set scratch $::env(OBJECTS_DIR)/metal_eco
  file mkdir $scratch
  file delete -force $scratch/routed.def $scratch/drc.rpt
  write_def $scratch/patched.def
  set file [open $scratch/nets.txt w]
  puts $file [join [dict keys $to_route] "\n"]
  close $file
  set ::env(METAL_ECO_STEP) route
  set ::env(METAL_ECO_SCRATCH) $scratch
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] \
    >@ stdout 2>@ stderr
  unset ::env(METAL_ECO_STEP)

  # Violations left by the router
  set file [open $scratch/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  if {$violations} {
    utl::error FLW 981 "Metal ECO: $violations routing violations left (see $scratch/drc.rpt)"
  }

  # Held wires as the router left them
  set before [def_routing $scratch/patched.def {}]
  set after [def_routing $scratch/routed.def {}]
  set moved 0
  dict for {name paths} $before {
    if {![dict exists $to_route $name] && $paths ne [dict get $after $name]} {
      puts "Metal ECO: the router changed the wires of held net $name"
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 985 "Metal ECO: the scratch routing changed $moved held nets"
  }

  # New wires into the start database
  set routed [dict filter $after script {name paths} {dict exists $to_route $name}]
  dict for {name paths} $routed {
    if {![llength $paths]} {
      utl::error FLW 982 "Metal ECO: net $name was not routed"
    }
    set net [$block findNet [dict get $to_route $name]]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
      set items [lassign $path layer_name taper]
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL" || $taper} {
        $encoder newPath $layer ROUTED
      } else {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      }
      foreach item $items {
        switch [lindex $item 0] {
          point {
            lassign $item kind x y ext
            if {$ext < 0} {
              $encoder addPoint $x $y
            } else {
              $encoder addPoint $x $y $ext
            }
          }
          via {
            lassign [find_via $block [lindex $item 1]] kind via
            if {$kind eq "tech"} {
              $encoder addTechVia $via
            } else {
              $encoder addVia $via
            }
          }
          rect {
            $encoder addRect {*}[lrange $item 1 4]
          }
        }
      }
    }
    $encoder end
  }
  if {[dict size $routed] != [dict size $to_route]} {
    utl::error FLW 983 "Metal ECO: [dict size $routed] of [dict size $to_route] changed nets found in the routed DEF"
  }
  puts "Metal ECO: nets rerouted: [join [lsort [dict keys $to_route]] {, }]"
}

# A metal-only change cannot add a diode, so an antenna violation stops it
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_metal_eco_antennas.log]
if {$antenna_nets} {
  utl::error FLW 984 "Metal ECO: $antenna_nets nets break the antenna rule"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Metal ECO: done in [expr {[clock seconds] - $start_time}] s"
