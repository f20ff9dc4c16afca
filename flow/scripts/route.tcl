# Detailed route and antenna repair
source [file join [file dirname [info script]] load.tcl]
set clock_tree_built 1
load_stage 5_global_route

# Route along the global route's guides
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
# The router takes its layers from set_routing_layers. Routed to the end on the R14 floorplan, the
# slice went from 21,994 violations to 750 in seventeen iterations, the last ones at ten minutes each
# on one thread, without converging, all in the low queue pair's 14 um channel. With that channel
# widened, the router gets twenty iterations; a route that it has not finished by then is left as
# it is and counted.
set route_end_iter 20
set route_options [list -verbose 1 -droute_end_iter $route_end_iter]
detailed_route {*}$route_options -output_drc [report_file route.drc.rpt]

# Repair antennas and route again, for a bounded number of rounds, on a route that the router
# finished within its iterations; a capped route is left as it is, antennas reported
set round 0
set violations [check_antennas -report_file [report_file route.antenna.rpt]]
set capped [expr {[detailed_route_num_drvs] > 0}]
while {!$capped && $violations > 0 && $round < $route(antenna_rounds)} {
  incr round
  puts "check: antenna round $round, $violations nets"
  repair_antennas
  detailed_route {*}$route_options -output_drc [report_file route.drc.rpt]
  set violations [check_antennas -report_file [report_file route.antenna.rpt]]
}
puts "check: $violations antenna violations after $round repair rounds"

# Count what the router's checker left
set markers 0
set handle [open [report_file route.drc.rpt]]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $handle
puts "check: $markers routing violations"

estimate_parasitics -global_routing
report_timing_summary route
save_stage 5_route
