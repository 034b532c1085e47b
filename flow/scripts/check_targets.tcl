# Floorplan, pin, scan, routing-layer and padding targets of a placed or final database

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set failures 0
set accepted 0
set items 0

proc report {item figure status} {
  global failures items
  incr items
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%-24s %-58s %s" $item $figure $status]
}

proc check {item figure passed} {
  report $item $figure [expr {$passed ? "PASS" : "FAIL"}]
}

proc finish {} {
  global failures accepted items
  puts [format "check_targets: %d items, %d failed, %d failed and accepted" $items $failures $accepted]
  exit [expr {$failures ? 1 : 0}]
}

proc give_up {item figure} {
  report $item $figure FAIL
  puts "check_targets: the remaining items were not run"
  finish
}

proc first_few {names} {
  set shown [lrange $names 0 3]
  if {[llength $names] > 4} {
    lappend shown "and [expr {[llength $names] - 4}] more"
  }
  return [join $shown ", "]
}

# Inputs
foreach variable {TARGETS_DB TARGETS_CONFIG TARGETS_FILE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up input "$variable is not set"
  }
}
foreach variable {TARGETS_DB TARGETS_CONFIG TARGETS_FILE} {
  if {![file readable $::env($variable)]} {
    give_up input "$::env($variable) is missing"
  }
}
puts "database $::env(TARGETS_DB)"
puts "config   $::env(TARGETS_CONFIG)"
puts "targets  $::env(TARGETS_FILE)"

# Stage and ECO patch
# A final database also holds fill and decap cells. Spares that a metal-only
# ECO patch takes with its use lines are judged as logic cells.
set stage [expr {[info exists ::env(TARGETS_STAGE)] && $::env(TARGETS_STAGE) ne "" ? $::env(TARGETS_STAGE) : "place"}]
if {$stage ni {place final}} {
  give_up input "TARGETS_STAGE is $stage, not place or final"
}
set used_spares {}
set patch_given [expr {[info exists ::env(TARGETS_PATCH)] && $::env(TARGETS_PATCH) ne ""}]
if {$patch_given} {
  if {![file readable $::env(TARGETS_PATCH)]} {
    give_up input "$::env(TARGETS_PATCH) is missing"
  }
  set patch_channel [open $::env(TARGETS_PATCH)]
  set patch_lines [split [read $patch_channel] "\n"]
  close $patch_channel
  foreach line $patch_lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "use"} continue
    if {[llength $words] != 2 || ![string match spare_g* [lindex $words 1]]} {
      give_up input "$::env(TARGETS_PATCH): unreadable use line: $line"
    }
    lappend used_spares [lindex $words 1]
  }
}
if {$stage ne "place" || $patch_given} {
  puts "stage    $stage[expr {$stage eq "final" ? ", every item runs and padding_sites takes fill and decap cells as free sites" : ""}]"
  puts "patch    [expr {$patch_given ? "$::env(TARGETS_PATCH), [llength $used_spares] spares used" : "none"}]"
}

# Targets
# They are read in their own interpreter, so a misspelt name shows up as an
# unknown variable instead of a target that is silently never checked. A
# shape with a question mark may be left empty, which means no target.
set target_shapes {
  design_name word
  utilization_pct range
  die_aspect ?numbers
  macro_orientations pairs
  macro_row ?list
  macro_channels ?list
  macro_channel_um ?range
  macro_quadrants ?pairs
  macro_column ?list
  column_channel_um ?range
  east_strip_um ?range
  macros_west_of_column ?list
  macro_halo_um numbers
  pin_sides pairs
  pin_order ?pairs
  clock_pin clock
  scan_flop_master word
  scan_chains integer
  scan_unstitched_accepted boolean
  max_routing_layer word
  reserved_tracks ?tracks
  padding_sites integer
  padding_masters_file word
  padding_script word
  padding_hooks list
}

proc shape_fits {value shape} {
  if {[string index $shape 0] eq "?"} {
    if {![llength $value]} {
      return 1
    }
    set shape [string range $shape 1 end]
  }
  switch $shape {
    word { return [expr {[llength $value] == 1}] }
    list { return [expr {[llength $value] > 0}] }
    pairs { return [expr {[llength $value] > 0 && [llength $value] % 2 == 0}] }
    integer { return [string is integer -strict $value] }
    boolean { return [string is boolean -strict $value] }
    numbers {
      return [expr {[llength $value] == 2 && [string is double -strict [lindex $value 0]] \
        && [string is double -strict [lindex $value 1]]}]
    }
    range { return [expr {[shape_fits $value numbers] && [lindex $value 0] <= [lindex $value 1]}] }
    clock {
      return [expr {[llength $value] == 3 && [lindex $value 1] in {west east north south} \
        && [string is double -strict [lindex $value 2]]}]
    }
    tracks { return [expr {[llength $value] == 2 && [string is integer -strict [lindex $value 1]] && [lindex $value 1] > 0}] }
  }
  return 0
}

set reader [interp create]
set builtin_names [$reader eval {info globals}]
if {[catch {$reader eval [list source $::env(TARGETS_FILE)]} message]} {
  give_up targets "unreadable: $message"
}
set unknown {}
foreach name [$reader eval {info globals}] {
  if {$name in $builtin_names} continue
  if {![dict exists $target_shapes $name]} {
    lappend unknown $name
    continue
  }
  set $name [$reader eval [list set $name]]
}
interp delete $reader
set faults {}
dict for {name shape} $target_shapes {
  if {![info exists $name]} {
    lappend faults "$name missing"
  } elseif {![shape_fits [set $name] $shape]} {
    lappend faults "$name is not $shape"
  }
}
foreach name $unknown {
  lappend faults "$name unknown"
}
foreach {name needed} {macro_channels macro_channel_um macro_column column_channel_um macro_column east_strip_um} {
  if {[info exists $name] && [llength [set $name]] && [info exists $needed] && ![llength [set $needed]]} {
    lappend faults "$name needs $needed"
  }
}
if {[llength $faults]} {
  give_up targets [first_few $faults]
}

# Flow settings
# make evaluates the config as the flow does. The build's own file lists are
# blanked, because no setting checked here depends on them.
set settings [list MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PADDING_MASTERS_FILE {*}$padding_hooks]
set show_rule {show-settings: ; @$(foreach name,$(SHOW),echo "$(name)=$($(name))";)}
if {[catch {exec env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory \
    -f $::env(TARGETS_CONFIG) --eval $show_rule show-settings SHOW=$settings \
    CARRIER_FILES= TOP_FILES= PYTHON_EXE=true 2>@1} output]} {
  give_up config "make could not read it: [lindex [split $output \n] 0]"
}
set config {}
foreach name $settings {
  dict set config $name ""
}
foreach line [split $output "\n"] {
  if {[regexp {^([A-Z_]+)=(.*)$} $line -> name value]} {
    dict set config $name [string trim $value]
  }
}
set unset_settings [lmap name $settings {expr {[dict exists $config $name] && [dict get $config $name] ne "" ? [continue] : $name}}]
check config_settings "[llength $settings] read, unset: [expr {[llength $unset_settings] ? [first_few $unset_settings] : {none}}]" \
  [expr {[llength $unset_settings] == 0}]

# Database
if {[catch {read_db $::env(TARGETS_DB)} message]} {
  give_up database "unreadable: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up database "holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

check design_name "[$block getName] ($design_name)" [expr {[$block getName] eq $design_name}]

set instances [$block getInsts]
set unplaced [lmap inst $instances {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
check placed "[expr {[llength $instances] - [llength $unplaced]}] of [llength $instances] instances placed[expr {[llength $unplaced] ? ", not: [first_few $unplaced]" : ""}]" \
  [expr {[llength $instances] > 0 && [llength $unplaced] == 0}]
if {[llength $instances] == 0} {
  give_up instances "the design holds no instance"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  give_up core "the core area is empty"
}

# Utilization
# Sign-off's figure counts cells, taps and macros over the core, but no fill
# or decap.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst $instances {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match -nocase {DECAP*} [$master getName]] \
      && ![string match -nocase {FILL*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_pct low high
check utilization [format "%.1f %% (%.1f to %.1f)" $utilization $low $high] \
  [expr {$utilization >= $low && $utilization <= $high}]
report cell_utilization [format "%.1f %% over the core, %.1f %% outside the macros" \
  [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]] INFO

# Outline
set aspect [expr {double([$die dy]) / [$die dx]}]
set outline [format "die %.3f x %.3f um, height %.3f times the width" [um [$die dx]] [um [$die dy]] $aspect]
if {[llength $die_aspect]} {
  lassign $die_aspect ratio tolerance
  check die_aspect "$outline ($ratio within $tolerance %)" \
    [expr {abs($aspect / $ratio - 1.0) * 100.0 <= $tolerance}]
} else {
  report die_aspect "$outline (no target)" INFO
}

# Macro orientations
set macro_names [lmap inst $macros {$inst getName}]
proc find_macros {pattern} {
  global macros
  return [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
}
proc find_macro {pattern} {
  set found [find_macros $pattern]
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

set matched {}
foreach {pattern orientations} $macro_orientations {
  set found [find_macros $pattern]
  set wrong [lmap inst $found {expr {[$inst getOrient] in $orientations ? [continue] : "[$inst getName] [$inst getOrient]"}}]
  lappend matched {*}[lmap inst $found {$inst getName}]
  check orientation "$pattern: [llength $found] macros, wrong: [expr {[llength $wrong] ? [first_few $wrong] : {none}}] ([join $orientations /])" \
    [expr {[llength $found] > 0 && [llength $wrong] == 0}]
}
set unmatched [lmap name $macro_names {expr {$name in $matched ? [continue] : $name}}]
check macro_names "[llength $macro_names] macros, without a target: [expr {[llength $unmatched] ? [first_few $unmatched] : {none}}]" \
  [expr {[llength $unmatched] == 0}]

# Macro positions
if {[llength $macro_row]} {
  set edges {}
  set passed 1
  foreach pattern $macro_row {
    set inst [find_macro $pattern]
    if {$inst eq ""} {
      set passed 0
      lappend edges "$pattern?"
      continue
    }
    set box [$inst getBBox]
    lappend edges [format "%.1f" [um [$box xMin]]]
    if {[info exists previous] && [$previous xMax] > [$box xMin]} {
      set passed 0
    }
    set previous $box
  }
  unset -nocomplain previous
  check macro_row "west to east at x [join $edges {, }] um" $passed
}

foreach pair $macro_channels {
  lassign $pair west_pattern east_pattern
  set west [find_macro $west_pattern]
  set east [find_macro $east_pattern]
  if {$west eq "" || $east eq ""} {
    check macro_channel "$west_pattern | $east_pattern: not one macro each" 0
    continue
  }
  set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lassign $macro_channel_um low high
  check macro_channel [format "%s | %s: %.3f um (%.2f to %.2f)" [file dirname $west_pattern] [file dirname $east_pattern] $width $low $high] \
    [expr {$width >= $low && $width <= $high}]
}

set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach {pattern quadrant} $macro_quadrants {
  set inst [find_macro $pattern]
  if {$inst eq ""} {
    check macro_quadrant "$pattern: not one macro" 0
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set found [expr {$y >= $core_middle_y ? "N" : "S"}][expr {$x >= $core_middle_x ? "E" : "W"}]
  check macro_quadrant [format "%s: centre %.1f %.1f um, %s (%s)" $pattern [um $x] [um $y] $found $quadrant] \
    [expr {$found eq $quadrant}]
}

if {[llength $macro_column]} {
  set column {}
  foreach name $macro_column {
    set inst [find_macro $name]
    if {$inst eq ""} {
      give_up macro_column "$name: not one macro"
    }
    lappend column [$inst getBBox]
  }

  set column_x [[lindex $column 0] xMin]
  set misaligned [lmap name $macro_column box $column {expr {[$box xMin] == $column_x ? [continue] : $name}}]
  check column_alignment "[llength $macro_column] at x [format %.3f [um $column_x]] um, off: [expr {[llength $misaligned] ? [first_few $misaligned] : {none}}]" \
    [expr {[llength $misaligned] == 0}]

  lassign $column_channel_um low high
  for {set index 1} {$index < [llength $column]} {incr index} {
    set north [lindex $column [expr {$index - 1}]]
    set south [lindex $column $index]
    set channel [um [expr {[$north yMin] - [$south yMax]}]]
    check column_channel [format "%s above %s by %.3f um (%.1f to %.1f)" \
      [lindex $macro_column [expr {$index - 1}]] [lindex $macro_column $index] $channel $low $high] \
      [expr {$channel >= $low && $channel <= $high}]
  }

  # The strip is measured to the die's edge, where the egress pins are. Its
  # rows end at the core's edge, so that figure is shown too.
  set column_east [lindex [lsort -integer [lmap box $column {$box xMax}]] end]
  set strip [um [expr {[$die xMax] - $column_east}]]
  set rows_width [um [expr {[$core xMax] - $column_east}]]
  lassign $east_strip_um low high
  check east_strip [format "%.3f um from the column to the east edge, %.3f um to the core's (%.1f to %.1f)" $strip $rows_width $low $high] \
    [expr {$strip >= $low && $strip <= $high}]

  if {[llength $macros_west_of_column]} {
    set others [lsort -unique [concat {*}[lmap pattern $macros_west_of_column {find_macros $pattern}]]]
    set east_of_west [lmap inst $others {expr {[[$inst getBBox] xMax] <= $column_x ? [continue] : [$inst getName]}}]
    check macros_west "[llength $others] macros west of the column, not: [expr {[llength $east_of_west] ? [first_few $east_of_west] : {none}}]" \
      [expr {[llength $others] > 0 && [llength $east_of_west] == 0}]
  }
}

# Macro keep-outs
# ORFS cuts the rows around each macro by the halo instead of storing one, so
# a macro passes with an instance halo, a placement blockage over the ring or
# no row inside the ring.
lassign $macro_halo_um halo_x halo_y
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set config_halo [list [dict get $config MACRO_ROWS_HALO_X] [dict get $config MACRO_ROWS_HALO_Y]]
check config_halo "MACRO_ROWS_HALO_X/Y $config_halo um (at least $halo_x $halo_y)" \
  [expr {[string is double -strict [lindex $config_halo 0]] && [string is double -strict [lindex $config_halo 1]] \
    && [lindex $config_halo 0] >= $halo_x && [lindex $config_halo 1] >= $halo_y}]

proc overlaps {a_box x_min y_min x_max y_max} {
  return [expr {[$a_box xMin] < $x_max && [$a_box xMax] > $x_min && [$a_box yMin] < $y_max && [$a_box yMax] > $y_min}]
}
proc contains {a_box x_min y_min x_max y_max} {
  return [expr {[$a_box xMin] <= $x_min && [$a_box xMax] >= $x_max && [$a_box yMin] <= $y_min && [$a_box yMax] >= $y_max}]
}

set rows [$block getRows]
set without_keepout {}
set forms {}
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set ring [list [expr {[$box xMin] - $halo_dx}] [expr {[$box yMin] - $halo_dy}] \
    [expr {[$box xMax] + $halo_dx}] [expr {[$box yMax] + $halo_dy}]]

  set form ""
  set halo [$inst getHalo]
  # An instance halo holds the keep-out widths, not a rectangle.
  if {$halo ne "NULL" && [$halo xMin] >= $halo_dx && [$halo xMax] >= $halo_dx \
      && [$halo yMin] >= $halo_dy && [$halo yMax] >= $halo_dy} {
    set form halo
  }
  foreach blockage [$block getBlockages] {
    if {$form eq "" && ![$blockage isSoft] && [contains [$blockage getBBox] {*}$ring]} {
      set form blockage
    }
  }
  if {$form eq ""} {
    set form "rows cut"
    foreach row $rows {
      if {[overlaps [$row getBBox] {*}$ring]} {
        set form ""
        break
      }
    }
  }
  if {$form eq ""} {
    lappend without_keepout [$inst getName]
  } else {
    dict incr forms $form
  }

  foreach other $instances {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    if {[overlaps [$other getBBox] {*}$ring]} {
      lappend intruders "[$other getName] by [$inst getName]"
    }
  }
}
set form_counts [join [lmap {form count} $forms {string cat "$form $count"}] ", "]
check macro_keepout "[expr {[llength $macros] - [llength $without_keepout]}] of [llength $macros] ($form_counts), without: [expr {[llength $without_keepout] ? [first_few $without_keepout] : {none}}]" \
  [expr {[llength $macros] > 0 && [llength $without_keepout] == 0}]
check cells_in_halo "[llength $intruders] cells within $halo_x x $halo_y um of a macro[expr {[llength $intruders] ? ": [first_few $intruders]" : ""}]" \
  [expr {[llength $intruders] == 0}]

# Pins
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  return $boxes
}
proc pin_edges {bterm} {
  global die
  set edges {}
  foreach box [pin_boxes $bterm] {
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
  }
  return [lsort -unique $edges]
}
proc pin_centre {bterm} {
  set box [lindex [pin_boxes $bterm] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set bterms [$block getBTerms]
set sides {}
set unassigned {}
foreach bterm $bterms {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend unassigned $name
  } else {
    dict lappend sides $side $bterm
  }
}
set signal_ports [lmap bterm $bterms {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
check pin_targets "[llength $signal_ports] signal ports, without an edge: [expr {[llength $unassigned] ? [first_few $unassigned] : {none}}]" \
  [expr {[llength $signal_ports] > 0 && [llength $unassigned] == 0}]
foreach {edge patterns} $pin_sides {
  set members [expr {[dict exists $sides $edge] ? [dict get $sides $edge] : {}}]
  set misplaced {}
  foreach bterm $members {
    if {![llength [pin_boxes $bterm]]} {
      lappend misplaced "[$bterm getName] unplaced"
    } elseif {$edge ni [pin_edges $bterm]} {
      lappend misplaced "[$bterm getName] [join [pin_edges $bterm] /]"
    }
  }
  check pins_$edge "[expr {[llength $members] - [llength $misplaced]}] of [llength $members] on the $edge edge[expr {[llength $misplaced] ? ", off: [first_few $misplaced]" : ""}]" \
    [expr {[llength $members] > 0 && [llength $misplaced] == 0}]
}

foreach {edge groups} $pin_order {
  set spans {}
  set passed 1
  foreach pattern $groups {
    set along [lmap bterm $bterms {
      if {![string match $pattern [$bterm getName]] || ![llength [pin_boxes $bterm]]} continue
      lindex [pin_centre $bterm] [expr {$edge in {west east} ? 1 : 0}]
    }]
    if {![llength $along]} {
      set passed 0
      lappend spans "$pattern none"
      continue
    }
    set along [lsort -real $along]
    lappend spans [format "%s %.1f-%.1f" $pattern [um [lindex $along 0]] [um [lindex $along end]]]
    # West and east edges run from the north, north and south edges from the west.
    if {[info exists last]} {
      if {($edge in {west east} && [lindex $along end] >= $last) || ($edge in {north south} && [lindex $along 0] <= $last)} {
        set passed 0
      }
    }
    set last [expr {$edge in {west east} ? [lindex $along 0] : [lindex $along end]}]
  }
  unset -nocomplain last
  check pin_order_$edge [join $spans ", "] $passed
}

lassign $clock_pin clock_name clock_edge clock_offset
set clock_bterm [$block findBTerm $clock_name]
if {$clock_bterm eq "NULL" || ![llength [pin_boxes $clock_bterm]]} {
  check clock_pin "$clock_name is missing or unplaced" 0
} else {
  lassign [pin_centre $clock_bterm] x y
  if {$clock_edge in {west east}} {
    set offset [um [expr {abs($y - ([$die yMin] + [$die yMax]) / 2.0)}]]
  } else {
    set offset [um [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0)}]]
  }
  check clock_pin [format "%s %.3f um from the middle of the %s edge (at most %.1f)" $clock_name $offset $clock_edge $clock_offset] \
    [expr {$clock_edge in [pin_edges $clock_bterm] && $offset <= $clock_offset}]
}

# Scan flops
# A storage cell has a CLK pin and a Q or QN output, which leaves out the
# clock gates (GCLK) and the macros.
set storage_masters {}
foreach inst $instances {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $storage_masters $name] || [$master isBlock]} continue
  set pins [lmap mterm [$master getMTerms] {$mterm getName}]
  dict set storage_masters $name [expr {"CLK" in $pins && ("Q" in $pins || "QN" in $pins)}]
}
set scan_flops {}
set spare_flops {}
set used_flops {}
set other_storage {}
foreach inst $instances {
  set name [[$inst getMaster] getName]
  if {![dict exists $storage_masters $name] || ![dict get $storage_masters $name]} continue
  if {[string match spare_g* [$inst getName]] && [$inst getName] ni $used_spares} {
    lappend spare_flops $inst
  } elseif {[string match $scan_flop_master $name]} {
    lappend scan_flops $inst
    if {[string match spare_g* [$inst getName]]} {
      lappend used_flops $inst
    }
  } else {
    dict incr other_storage $name
  }
}
set non_scan [tcl::mathop::+ 0 {*}[dict values $other_storage]]
check scan_flops "[llength $scan_flops] $scan_flop_master, $non_scan not scan[expr {$non_scan ? " ($other_storage)" : ""}]" \
  [expr {[llength $scan_flops] > 0 && $non_scan == 0}]

# Spare flops
# A spare flop is a scan flop off every chain, with D, SI and SE held by its
# group's tie-low cell. One that the patch uses is a logic flop instead, and
# its D must be driven by a gate.
proc tied_low {inst pins} {
  foreach pin $pins {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set tied_spares 0
foreach inst $spare_flops {
  incr tied_spares [tied_low $inst {D SI SE}]
}
if {$patch_given} {
  set missing [lmap name $used_spares {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
  set undriven {}
  foreach inst $used_flops {
    set net [[$inst findITerm D] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend undriven [$inst getName]
    }
  }
  set faults {}
  if {$tied_spares != [llength $spare_flops]} {
    lappend faults "[expr {[llength $spare_flops] - $tied_spares}] unused not tied"
  }
  if {[llength $undriven]} {
    lappend faults "D of [first_few $undriven] not driven by a gate"
  }
  if {[llength $missing]} {
    lappend faults "not in the database: [first_few $missing]"
  }
  check spare_flops "[expr {[llength $spare_flops] + [llength $used_flops]}] spare flops, [llength $used_flops] used by the patch, $tied_spares with D, SI and SE tied low[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]" \
    [expr {[llength $faults] == 0}]
} else {
  check spare_flops "[llength $spare_flops] spare flops, $tied_spares with D, SI and SE tied low" \
    [expr {$tied_spares == [llength $spare_flops]}]
}

# Scan chains
# Each chain is followed from its scan_in port through SI and QN, across any
# buffer or inverter, to a scan_out port. A chain that enters a partition
# ends there and is the partition's own.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

set scan_masters [lsort -unique [lmap inst $scan_flops {[$inst getMaster] getName}]]

# Next stage of a chain: the scan flops whose SI, or the scan_out ports, that
# a net reaches directly or through buffers and inverters that repair added.
# Functional loads on the same net are passed over.
proc chain_successors {net scan_masters} {
  set found {}
  set queue [list $net]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $queue] > 0} {incr depth} {
    set next_queue {}
    foreach current $queue {
      if {[dict exists $seen $current]} continue
      dict set seen $current 1
      foreach port [$current getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          lappend found [list port $port]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] getName] in $scan_masters} {
          lappend found [list flop $inst]
        } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
          lappend next_queue [output_net $inst]
        }
      }
    }
    set queue $next_queue
  }
  return $found
}

set chains 0
set chained_flops 0
set chain_members {}
foreach bterm $bterms {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set ended 0
  set visited {}
  set members {}
  while {$net ne "NULL" && ![dict exists $visited $net]} {
    dict set visited $net 1
    set successors [chain_successors $net $scan_masters]
    if {[llength $successors] != 1} break
    lassign [lindex $successors 0] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    }
    incr length
    lappend members $object
    set net [output_net $object]
  }
  if {$ended && $length > 0} {
    incr chains
    incr chained_flops $length
    dict set chain_members [$bterm getName] $members
  }
}

if {$chains == 0} {
  set figure "not stitched ($scan_chains chains intended)"
  if {$scan_unstitched_accepted} {
    incr accepted
    report scan_chains $figure "FAIL (accepted by scan_unstitched_accepted)"
  } else {
    report scan_chains $figure FAIL
  }
} else {
  check scan_chains "$chains chains ($scan_chains)" [expr {$chains == $scan_chains}]
  if {!$patch_given} {
    check scan_chained_flops "$chained_flops of [llength $scan_flops] scan flops on a chain" \
      [expr {$chained_flops == [llength $scan_flops]}]
  } else {
    set position {}
    dict for {port members} $chain_members {
      foreach flop $members index [lsearch -all $members *] {
        dict set position [$flop getName] [list $port $index]
      }
    }
    set off_chain [lmap inst $used_flops {expr {[dict exists $position [$inst getName]] ? [continue] : $inst}}]
    set chained_spares [lmap inst $spare_flops {expr {[dict exists $position [$inst getName]] ? [$inst getName] : [continue]}}]
    check scan_chained_flops "$chained_flops of [llength $scan_flops] scan flops on a chain, [llength $off_chain] of [llength $used_flops] used spare flops off every chain[expr {[llength $chained_spares] ? ", unused spares on a chain: [first_few $chained_spares]" : ""}]" \
      [expr {$chained_flops == [llength $scan_flops] - [llength $off_chain] && [llength $chained_spares] == 0}]

    # A used spare flop left off the chains must keep SI and SE tied, so that
    # shift mode can't load it from a stray net.
    foreach inst $used_flops {
      set name [$inst getName]
      if {[dict exists $position $name]} {
        lassign [dict get $position $name] port index
        set members [dict get $chain_members $port]
        set before [expr {$index > 0 ? [[lindex $members [expr {$index - 1}]] getName] : $port}]
        set after [expr {$index < [llength $members] - 1 ? [[lindex $members [expr {$index + 1}]] getName] : "scan_out"}]
        report spare_link "$name on chain [regsub -all {\D} $port {}] between $before and $after" INFO
      } else {
        set tied [tied_low $inst {SI SE}]
        check spare_link "$name off every chain, D, SI, SE, CLK and QN stuck-at faults untested[expr {$tied ? "" : ", SI or SE not tied low"}]" \
          $tied
      }
    }
  }
}

# Routing layers
set block_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set block_layer [expr {$block_layer eq "NULL" ? "unset" : [$block_layer getName]}]
set config_layer [dict get $config MAX_ROUTING_LAYER]
check max_routing_layer "database $block_layer, config $config_layer ($max_routing_layer)" \
  [expr {$block_layer eq $max_routing_layer && $config_layer eq $max_routing_layer}]

if {[llength $reserved_tracks]} {
  lassign $reserved_tracks reserved_layer every
  set layer [$tech findLayer $reserved_layer]
  set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
  if {$grid eq "NULL"} {
    check reserved_tracks "no $reserved_layer track grid" 0
  } else {
    # A track counts as blocked when obstructions cover its wire width over
    # the die's full span across it.
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
    set half_width [expr {[$layer getWidth] / 2}]
    set spans {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} continue
      if {$vertical} {
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } else {
        lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
    set span_low [expr {$vertical ? [$die yMin] : [$die xMin]}]
    set span_high [expr {$vertical ? [$die yMax] : [$die xMax]}]
    set blocked_by_phase [lrepeat $every 0]
    set tracks_by_phase [lrepeat $every 0]
    foreach track $tracks index [lsearch -all $tracks *] {
      set phase [expr {$index % $every}]
      lset tracks_by_phase $phase [expr {[lindex $tracks_by_phase $phase] + 1}]
      set covered {}
      foreach span $spans {
        lassign $span across_low across_high along_low along_high
        if {$across_low <= $track - $half_width && $across_high >= $track + $half_width} {
          lappend covered [list $along_low $along_high]
        }
      }
      set reach $span_low
      foreach piece [lsort -integer -index 0 $covered] {
        lassign $piece along_low along_high
        if {$along_low > $reach} break
        set reach [expr {max($reach, $along_high)}]
      }
      if {$reach >= $span_high} {
        lset blocked_by_phase $phase [expr {[lindex $blocked_by_phase $phase] + 1}]
      }
    }
    set full [lmap blocked $blocked_by_phase count $tracks_by_phase {expr {$blocked == $count && $count > 0}}]
    set empty [lmap blocked $blocked_by_phase {expr {$blocked == 0}}]
    set passed [expr {[tcl::mathop::+ {*}$full] == 1 && [tcl::mathop::+ {*}$empty] == $every - 1}]
    check reserved_tracks "[tcl::mathop::+ {*}$blocked_by_phase] of [llength $tracks] $reserved_layer tracks blocked, by phase $blocked_by_phase (one in $every)" \
      $passed
  }
}

# Padding
# set_placement_padding lives in the detailed placer and is not saved in the
# odb. The check therefore runs the flow's padding script against a recording
# stub, and measures the free sites beside every padded instance.
set list_file [file normalize [file join $project_root $padding_masters_file]]
set script_file [file normalize [file join $project_root $padding_script]]
set config_list [file normalize [dict get $config PADDING_MASTERS_FILE]]
set shown_list [string map [list $project_root/ ""] $config_list]
check padding_list "PADDING_MASTERS_FILE $shown_list[expr {[file readable $list_file] ? "" : ", unreadable"}] ($padding_masters_file)" \
  [expr {$config_list eq $list_file && [file readable $list_file]}]

# A hook may be the padding script itself, or a stage script whose first
# command sources it (the clock-tree hook has other work to do).
proc runs_padding {hook_file script_file} {
  if {[file normalize $hook_file] eq $script_file} {
    return 1
  }
  if {![file readable $hook_file]} {
    return 0
  }
  set channel [open $hook_file]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    return [expr {[regexp {^source\s+(\S+)} $line -> sourced] && [file tail $sourced] eq [file tail $script_file]}]
  }
  return 0
}
set wrong_hooks [lmap hook $padding_hooks {expr {[runs_padding [dict get $config $hook] $script_file] ? [continue] : $hook}}]
check padding_hooks "[expr {[llength $padding_hooks] - [llength $wrong_hooks]}] of [llength $padding_hooks] legalization hooks run $padding_script[expr {[llength $wrong_hooks] ? ", not: [first_few $wrong_hooks]" : ""}]" \
  [expr {[llength $wrong_hooks] == 0}]

set listed {}
if {[file readable $list_file]} {
  set list_channel [open $list_file]
  foreach line [split [read $list_channel] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      dict set listed [lindex $line 0] 1
    }
  }
  close $list_channel
}
set library_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[dict exists $listed [$master getName]]} {
      lappend library_masters [$master getName]
    }
  }
}

set padding_calls {}
rename set_placement_padding flow_set_placement_padding
proc set_placement_padding {args} {
  global padding_calls
  lappend padding_calls $args
}
proc run_padding_script {path} {
  source $path
}
set saved_list [expr {[info exists ::env(PADDING_MASTERS_FILE)] ? $::env(PADDING_MASTERS_FILE) : ""}]
set ::env(PADDING_MASTERS_FILE) $list_file
set script_error [catch {run_padding_script $script_file} message]
set ::env(PADDING_MASTERS_FILE) $saved_list
rename set_placement_padding {}
rename flow_set_placement_padding set_placement_padding

set padded [dict create]
set sides_right 1
foreach call $padding_calls {
  set options [dict create -left 0 -right 0 -masters {}]
  foreach {option value} $call {
    dict set options $option $value
  }
  if {[dict get $options -left] != $padding_sites || [dict get $options -right] != $padding_sites} {
    set sides_right 0
  }
  foreach name [dict get $options -masters] {
    dict set padded $name 1
  }
}
set not_padded [lmap name $library_masters {expr {[dict exists $padded $name] ? [continue] : $name}}]
set not_listed [lmap name [dict keys $padded] {expr {[dict exists $listed $name] ? [continue] : $name}}]
if {$script_error} {
  check padding_script "$padding_script failed: $message" 0
} else {
  check padding_script "not in the odb; script pads [expr {[llength $library_masters] - [llength $not_padded]}] of [llength $library_masters] listed, [llength $not_listed] others, $padding_sites site each side" \
    [expr {[llength $library_masters] > 0 && [llength $not_padded] == 0 && [llength $not_listed] == 0 && $sides_right}]
}

if {![llength $rows]} {
  give_up padding_sites "the database has no rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set by_row {}
foreach inst $instances {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  # Fill and decap cells of a final database may stand in the padding, as the
  # routed report's padding rule allows.
  if {$stage eq "final" && [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [dict exists $listed [[$inst getMaster] getName]] [$inst getName]]
}
set padded_instances 0
set crowded {}
set gap_needed [expr {$padding_sites * $site_width}]
dict for {y row_cells} $by_row {
  set row_cells [lsort -integer -index 0 $row_cells]
  set count [llength $row_cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $row_cells $index] x_min x_max is_padded name
    if {!$is_padded} continue
    incr padded_instances
    set left_gap [expr {$index > 0 ? $x_min - [lindex $row_cells [expr {$index - 1}] 1] : $gap_needed}]
    set right_gap [expr {$index < $count - 1 ? [lindex $row_cells [expr {$index + 1}] 0] - $x_max : $gap_needed}]
    if {$left_gap < $gap_needed || $right_gap < $gap_needed} {
      lappend crowded $name
    }
  }
}
set spacers [expr {$stage eq "final" ? " (fill and decap cells are free sites)" : ""}]
check padding_sites "$padded_instances padded instances, [llength $crowded] with a neighbour closer than $padding_sites site$spacers[expr {[llength $crowded] ? ": [first_few $crowded]" : ""}]" \
  [expr {[llength $crowded] == 0}]

finish
