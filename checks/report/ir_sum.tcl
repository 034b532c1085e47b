# Static IR drop of the partition and the top together, from sign-off's reports

set report_name ir_sum
set report_title "Static IR drop of both levels"
source [file join [file dirname [info script]] common.tcl]

set partition_share_pct 1.0
set top_share_pct 2.0
set total_limit_pct 3.0

set rules [list \
  ir_sum "The partition's and the top's worst static drop (sign-off's ir_drop_pct) add up to at most $total_limit_pct % of the supply. The shares are $partition_share_pct % for the partition and $top_share_pct % for the top, and sign-off judges each level against its own share."]

require_files {partition IR_PARTITION_REPORT top IR_TOP_REPORT}
if {[catch {package require json} message]} {
  give_up input "the Tcl json package is missing: $message"
}

# The figure stands in the ir check's own figures, and also in the run's
# summary of figures. Either one is taken, the check's first.
proc drop_figure {item path design_name} {
  if {[catch {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set content [json::json2dict $text]
  } message]} {
    check $item "$path is not readable JSON: $message" 0
    return ""
  }
  set name [expr {[dict exists $content top] ? [dict get $content top] : "?"}]
  if {$name ne $design_name} {
    check $item "$path reports design $name, not $design_name" 0
    return ""
  }
  set status [expr {[dict exists $content checks ir status] ? [dict get $content checks ir status] : "not run"}]
  foreach key {pct mv} {
    set value($key) ""
    if {[dict exists $content checks ir figures ir_drop_$key value]} {
      set value($key) [dict get $content checks ir figures ir_drop_$key value]
    } elseif {[dict exists $content figures ir_drop_$key]} {
      set value($key) [dict get $content figures ir_drop_$key]
    }
  }
  if {![string is double -strict $value(pct)]} {
    check $item "$path holds no ir_drop_pct (ir check $status)" 0
    return ""
  }
  set millivolts [expr {[string is double -strict $value(mv)] ? [format "%.1f mV, " $value(mv)] : ""}]
  report $item [format "%.3f %% (%sir check %s)" $value(pct) $millivolts $status] INFO
  return [list $value(pct) $value(mv)]
}

set partition [drop_figure partition_ir $::env(IR_PARTITION_REPORT) bnd_carrier]
set top [drop_figure top_ir $::env(IR_TOP_REPORT) bnd_top]
if {$partition eq "" || $top eq ""} {
  give_up ir_sum "needs both figures"
}

set total [expr {[lindex $partition 0] + [lindex $top 0]}]
set millivolts ""
if {[string is double -strict [lindex $partition 1]] && [string is double -strict [lindex $top 1]]} {
  set millivolts [format ", %.1f mV" [expr {[lindex $partition 1] + [lindex $top 1]}]]
}
check ir_sum [format "%.3f %%%s (at most %.1f %%)" $total $millivolts $total_limit_pct] \
  [expr {$total <= $total_limit_pct}]

finish
