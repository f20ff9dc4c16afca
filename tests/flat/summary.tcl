# Flat timing summary

lassign $argv out modes corners
set columns {setup_wns setup_tns hold_wns hold_tns into_slices_setup into_slices_hold
  out_of_slices_setup out_of_slices_hold inside_setup inside_hold}
set failed 0

# Collect one line for each mode and corner
set lines {}
lappend lines [format "%-11s %-5s %9s %12s %9s %12s %9s %9s %9s %9s %9s %9s  %s" mode corner \
  setup_wns setup_tns hold_wns hold_tns into_su into_ho out_su out_ho inside_su inside_ho verdict]
foreach mode $modes {
  foreach corner $corners {
    set name ${mode}_$corner
    set status_file [file join $out $name.status]
    set result_file [file join $out $name.result]
    if {![file exists $result_file]} {
      set status "no status"
      if {[file exists $status_file]} {
        set status "exit [string trim [exec cat $status_file]]"
      }
      lappend lines [format "%-11s %-5s  did not finish (%s), see %s" $mode $corner $status [file join $out $name.log]]
      incr failed
      continue
    }

    # Read the session's figures
    set result [dict create]
    foreach line [split [string trim [exec cat $result_file]] "\n"] {
      dict set result [lindex [split $line] 0] [join [lrange [split $line] 1 end]]
    }
    foreach check {setup hold} {
      set worst none
      dict for {key value} $result {
        if {[regexp "^inside_u_slice_\\d+_$check\$" $key] && $value ne "none"} {
          set worst [expr {$worst eq "none" ? $value : min($worst, $value)}]
        }
      }
      dict set result inside_$check $worst
    }
    set row [list $mode $corner]
    foreach column $columns {
      if {![dict exists $result $column]} {
        dict set result $column missing
        dict set result verdict FAIL
      }
      lappend row [dict get $result $column]
    }
    lappend row [dict get $result verdict]
    lappend lines [format "%-11s %-5s %9s %12s %9s %12s %9s %9s %9s %9s %9s %9s  %s" {*}$row]
    if {[dict get $result verdict] ne "PASS"} {
      lappend lines "    [dict get $result failures]"
      incr failed
    }
  }
}

# Print the table and keep it
lappend lines "" "Slack in ps. into and out are paths across the slice edges, inside the worst of the eight copies."
if {$failed} {
  lappend lines "FLAT TIMING FAIL: $failed of [expr {[llength $modes] * [llength $corners]}] sessions"
} else {
  lappend lines "FLAT TIMING PASS"
}
set handle [open [file join $out summary.txt] w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit [expr {$failed ? 1 : 0}]
