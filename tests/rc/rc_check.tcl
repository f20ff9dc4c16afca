# Pre-route capacitance against extraction

source [file join [file dirname [info script]] common.tcl]
set table_name [file join $tables $level.rc_check.txt]

# Targets of the specification: routed nets over 20 um, estimate within 10% of extraction for 90%
set target(length) 20.0
set target(tolerance) 0.10
set target(share) 0.90

# Estimate every net on its global route, with the platform's RC and then with the layer RC file
if {$step eq "global_route"} {
  set database $::env(RC_GLOBAL_ROUTE)
  set layer_rc $::env(RC_LAYER_RC)
  puts "rc: $level global route estimate from $database"
  load_database $database
  set scene [sta::cmd_scene]
  estimate_parasitics -global_routing
  foreach net [get_nets *] {
    set stock([get_full_name $net]) [expr {[$net wire_capacitance $scene max] * 1e15}]
  }
  source_layer_rc $layer_rc
  estimate_parasitics -global_routing
  set rows {}
  foreach net [get_nets *] {
    set type [[sta::sta_to_db_net $net] getSigType]
    if {$type ni {SIGNAL CLOCK}} {
      continue
    }
    set name [get_full_name $net]
    lappend rows [list $name [format %.5g $stock($name)] [format %.5g [expr {[$net wire_capacitance $scene max] * 1e15}]]]
  }
  write_table $table_name "net stock_ff fitted_ff, stock [file tail $tech(set_rc)], fitted $layer_rc" $rows
  exit 0
}

if {$step ne "final"} {
  error "rc: unknown step '$step'"
}

# Read the extraction and the estimates
set database $::env(RC_FINAL)
set spef $::env(RC_SPEF)
puts "rc: $level extraction from $database and $spef"
set header [read_table $table_name estimate]
puts "rc: estimates of $header"
load_database $database
set incomplete [read_extraction $spef]
set scene [sta::cmd_scene]

# Compare the routed nets over the length limit
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing_layers [$layer getNumber]
  }
}
set compared {}
set absent 0
set unannotated 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  if {[$db_net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
    continue
  }
  set lengths [drt::route_layer_lengths $wire]
  set routed 0.0
  foreach number $routing_layers {
    set routed [expr {$routed + [ord::dbu_to_microns [lindex $lengths $number]]}]
  }
  if {$routed <= $target(length)} {
    continue
  }
  set name [get_full_name $net]
  set extracted [expr {[$net wire_capacitance $scene max] * 1e15}]
  if {$extracted <= 0 || $name in $incomplete} {
    incr unannotated
    continue
  }
  if {![info exists estimate($name)]} {
    incr absent
    continue
  }
  lassign $estimate($name) stock fitted
  lappend compared [list $name $routed $extracted $stock $fitted]
}
if {$absent > 0} {
  puts "rc: $absent routed nets are not in the global route database and are not compared"
}
if {$unannotated > 0} {
  puts "rc: $unannotated routed nets have no extracted capacitance or an incomplete one and are not compared"
}
if {[llength $compared] == 0} {
  puts "rc: FAIL no routed net over $target(length) um to compare"
  exit 1
}

# Count the nets within the tolerance for each estimate
foreach {column label} {3 stock 4 fitted} {
  set within 0
  set low 0
  foreach entry $compared {
    set error [expr {[lindex $entry $column] / [lindex $entry 2] - 1}]
    if {abs($error) <= $target(tolerance)} {
      incr within
    } elseif {$error < 0} {
      incr low
    }
  }
  set share($label) [expr {double($within) / [llength $compared]}]
  puts [format "rc: %s RC puts %d of %d nets (%.1f%%) within %.0f%%, %d under and %d over" \
    $label $within [llength $compared] [expr {100 * $share($label)}] [expr {100 * $target(tolerance)}] \
    $low [expr {[llength $compared] - $within - $low}]]
}

# List the worst nets of the fitted estimate
set ranked {}
foreach entry $compared {
  lappend ranked [linsert $entry 0 [expr {abs([lindex $entry 4] / [lindex $entry 2] - 1)}]]
}
puts "rc: worst nets with the fitted RC"
puts [format "  %-60s %9s %10s %10s %7s" net routed_um fitted_ff extracted_ff error]
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  lassign $entry - name routed extracted stock fitted
  puts [format "  %-60s %9.1f %10.2f %10.2f %+6.1f%%" $name $routed $fitted $extracted \
    [expr {100 * ($fitted / $extracted - 1)}]]
}

if {$share(fitted) < $target(share)} {
  puts [format "rc: FAIL %s %.1f%% of nets within %.0f%%, target %.0f%%" $level \
    [expr {100 * $share(fitted)}] [expr {100 * $target(tolerance)}] [expr {100 * $target(share)}]]
  exit 1
}
puts [format "rc: PASS %s %.1f%% of nets within %.0f%%, target %.0f%%" $level \
  [expr {100 * $share(fitted)}] [expr {100 * $target(tolerance)}] [expr {100 * $target(share)}]]
