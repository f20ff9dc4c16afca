# Global route and repair on its parasitics
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] hold.tcl]
set clock_tree_built 1
load_stage 4_cts {slow fast}

# Route on the level's layers with the stage's capacity reserve
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
foreach {layers adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
set route_options {}
if {[info exists plan(global_route_options)]} {
  set route_options $plan(global_route_options)
}
if {[catch {global_route -verbose {*}$route_options -congestion_report_file [report_file global_route.congestion.rpt]} message]} {
  save_image -resolution [expr {[microns [[[ord::get_db_block] getDieArea] dx]] / 2000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option [list "Heat Maps/Routing Congestion" true] \
    [report_file $level.global_route.png]
  error "stage: global route failed: $message"
}
estimate_parasitics -global_routing
report_timing_summary global_route_first

# Repair slew and capacitance on the routed wires
repair_design
global_route -start_incremental
detailed_placement -max_displacement {60 10}
global_route -end_incremental -congestion_report_file [report_file global_route.congestion_design.rpt]

# Repair setup with the stage margin, then hold
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $margin(route) -repair_tns 100
repair_hold_sparing_setup $margin(route) 1
global_route -start_incremental
detailed_placement -max_displacement {60 10}
global_route -end_incremental -congestion_report_file [report_file global_route.congestion_timing.rpt]
check_placement -verbose
report_cell_kinds global_route

# Report timing against the margin that detailed routing and extraction may take
estimate_parasitics -global_routing
lassign [report_timing_summary global_route] wns tns
puts [format "timing: global_route WNS %.1f ps against a margin of %d ps" $wns $margin(route)]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]

# Save a picture of the congestion
save_image -resolution [expr {[microns [[[ord::get_db_block] getDieArea] dx]] / 2000.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option [list "Heat Maps/Routing Congestion" true] \
  [report_file $level.global_route.png]

# Stop before detailed routing while timing is far from met
if {$wns < -$route(start_slack) || $hold_wns < -$route(start_slack)} {
  save_stage 5_global_route_failed
  error [format "timing: setup %.1f ps, hold %.1f ps at global route, past the %d ps that detailed routing may start from" $wns $hold_wns $route(start_slack)]
}
save_stage 5_global_route
