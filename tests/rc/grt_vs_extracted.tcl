# Global route timing against extracted timing

source [file join [file dirname [info script]] common.tcl]
set table_name [file join $tables $level.grt_slack.txt]

# Target of the specification: extracted WNS within 30 ps of the global route's
set target(wns_difference) 30.0

# Record the setup slack of every endpoint on the global route's estimate
if {$step eq "global_route"} {
  set database $::env(RC_GLOBAL_ROUTE)
  set layer_rc $::env(RC_LAYER_RC)
  puts "rc: $level global route timing from $database"
  load_database $database $layer_rc
  estimate_parasitics -global_routing
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "rc: global route WNS %.1f ps" $wns]
  set rows [list [list WNS [format %.3f $wns]]]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend rows [list [get_full_name $pin] $slack]
    }
  }
  write_table $table_name "endpoint setup_slack_ps, slow corner, from $database, layer RC [expr {$layer_rc eq {} ? {of the platform} : $layer_rc}]" $rows
  exit 0
}

if {$step ne "final"} {
  error "rc: unknown step '$step'"
}

# Time the routed database on its extraction
set database $::env(RC_FINAL)
set spef $::env(RC_SPEF)
set header [read_table $table_name routed]
puts "rc: global route slacks of $header"
if {![info exists routed(WNS)]} {
  error "rc: $table_name has no WNS row"
}
set grt_wns [lindex $routed(WNS) 0]
unset routed(WNS)
puts "rc: $level extracted timing from $database and $spef"
load_database $database
set incomplete [read_extraction $spef]
if {[llength $incomplete] > 0} {
  puts "rc: note that the paths through the [llength $incomplete] nets with incomplete parasitics are timed on what was read"
}
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set difference [expr {$wns - $grt_wns}]
puts [format "rc: setup WNS %.1f ps at global route, %.1f ps extracted, difference %+.1f ps, limit %.0f ps" \
  $grt_wns $wns $difference $target(wns_difference)]

# Endpoints that met the global route margin and fail after extraction
set flipped {}
set compared 0
set absent 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) >= 1e6} {
    continue
  }
  if {![info exists routed($name)]} {
    incr absent
    continue
  }
  incr compared
  set before [lindex $routed($name) 0]
  if {$before >= $margin(route) && $slack < 0} {
    lappend flipped [list $name $before $slack]
  }
}
if {$absent > 0} {
  puts "rc: $absent timed endpoints have no global route slack and are not compared"
}
if {$compared == 0} {
  puts "rc: FAIL no endpoint to compare"
  exit 1
}
puts "rc: $compared endpoints compared, [llength $flipped] met $margin(route) ps at global route and fail extracted"
if {[llength $flipped] > 0} {
  puts [format "  %-60s %12s %12s" endpoint global_route extracted]
  foreach entry [lsort -real -index 2 $flipped] {
    lassign $entry name before after
    puts [format "  %-60s %9.1f ps %9.1f ps" $name $before $after]
  }
}

set failures {}
if {abs($difference) > $target(wns_difference)} {
  lappend failures [format "WNS differs by %.1f ps" $difference]
}
if {[llength $flipped] > 0} {
  lappend failures "[llength $flipped] endpoints fail after meeting the margin"
}
if {[llength $failures] > 0} {
  puts "rc: FAIL $level [join $failures {, }]"
  exit 1
}
puts "rc: PASS $level"
