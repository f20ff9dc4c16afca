# Global route and repair on its parasitics
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] hold.tcl]
set clock_tree_built 1
load_stage 4_cts {slow fast}

# Keep out of the repairs the nets on which an earlier session of this stage stopped
set attempt [expr {[info exists ::env(GRT_ATTEMPT)] ? $::env(GRT_ATTEMPT) : 1}]
set kept_out_file [report_file global_route.kept_out]
if {$attempt == 1} {
  file delete $kept_out_file
}
set kept_out {}
if {[file exists $kept_out_file]} {
  set handle [open $kept_out_file]
  foreach net [split [string trim [read $handle]] "\n"] {
    set_dont_touch [get_nets $net]
    lappend kept_out net $net
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      lappend kept_out cell [[$iterm getInst] getName]
    }
  }
  close $handle
  puts "stage: session $attempt, [expr {[llength $kept_out] / 2}] nets and cells kept out of the repairs"
}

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

# Run a repair, and where the global router's update of the nets that it changes stops on one of
# them, run the stage again in a new session with that net and its cells kept out of the repairs.
# On the top with the fitted layer RC, repair_design stopped in its first pass on a 60 um net from a
# channel cell to the west strip, which the first global route had routed (GRT-0183, heap underflow
# in 3D maze routing), and a second repair_design in the same session crashed (run R29).
proc repair_around {name command} {
  global attempt kept_out_file
  set log [report_file global_route.$name.log]
  if {![catch {tee -file $log $command} message]} {
    return
  }
  set handle [open $log]
  set found [regexp {Net (\S+): heap underflow} [read $handle] - net]
  close $handle
  if {!$found} {
    error $message
  }
  if {$attempt >= 5} {
    error "stage: $name stopped on the global router in $attempt sessions"
  }
  set handle [open $kept_out_file a]
  puts $handle $net
  close $handle
  puts "stage: $name stopped on net $net ($message), starting session [expr {$attempt + 1}] with it kept out"
  set script [file join $::env(PROJECT) flow scripts global_route.tcl]
  if {[catch {exec env GRT_ATTEMPT=[expr {$attempt + 1}] openroad -no_init -no_splash -exit $script \
      >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    exit [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
  }
  exit 0
}

# Repair slew and capacitance on the routed wires
repair_around repair_design repair_design
global_route -start_incremental
detailed_placement -max_displacement {60 10}
global_route -end_incremental -congestion_report_file [report_file global_route.congestion_design.rpt]

# Repair setup with the stage margin, then hold
estimate_parasitics -global_routing
repair_around repair_timing [list repair_timing -setup -setup_margin $margin(route) -repair_tns 100]
repair_around repair_hold [list repair_hold_sparing_setup $margin(route) 1]
global_route -start_incremental
detailed_placement -max_displacement {60 10}
global_route -end_incremental -congestion_report_file [report_file global_route.congestion_timing.rpt]
check_placement -verbose
report_cell_kinds global_route

# Let later stages edit the nets and cells that the repairs kept out
foreach {kind name} $kept_out {
  if {$kind eq "net"} {
    unset_dont_touch [get_nets $name]
  } else {
    unset_dont_touch [get_cells $name]
  }
}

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
