# SLVT share of the cells and utilization of a routed database

set report_name shares
set report_title "SLVT share and utilization"
source [file join [file dirname [info script]] common.tcl]

load_level {slvt_max_pct}

set rules [list \
  slvt "Placed standard cells with a master ending in _SL, over all placed standard cells (no macros, taps, fill or decap), at most $slvt_max_pct %." \
  utilization "Standard cells, taps and macros over the core area, with no fill or decap, as the flow's design area and sign-off count it." \
  cell_utilization "Standard cells and taps over the core area less the macros' area."]

# Cell counts and areas
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch [$master getType] {
    CORE_SPACER continue
    CORE_WELLTAP - ENDCAP - ENDCAP_PRE - ENDCAP_POST {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  give_up slvt "the database holds no placed standard cell"
}

set slvt_pct [expr {100.0 * $slvt / $cells}]
check slvt [format "%.1f %% (%d of %d cells, at most %.1f %%)" $slvt_pct $slvt $cells $slvt_max_pct] \
  [expr {$slvt_pct <= $slvt_max_pct}]

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= $macro_area} {
  give_up utilization [format "core area %.1f um2 is not larger than the macros' %.1f um2" $core_area $macro_area]
}
report utilization [format "%.1f %% (cells %.1f, taps %.1f, macros %.1f over the core's %.1f um2)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area] INFO
report cell_utilization [format "%.1f %% (cells and taps over the %.1f um2 of core outside the macros)" \
  [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}] [expr {$core_area - $macro_area}]] INFO

finish
