# Post-route ECO
source [file join [file dirname [info script]] load.tcl]
set clock_tree_built 1
set eco_script [file normalize [info script]]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "stage"}]
set before_spef [file join $build eco_before.spef]
set edited [file join $build 5_eco_edited.odb]

# Run a script in an openroad session of its own, with this stage's environment
proc run_session {name lines} {
  set script [report_file $name.tcl]
  write_report $name.tcl [join $lines "\n"]
  puts "stage: session $name"
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
}

# Extract a database with the kit's rules. Extraction orders the block's wires in place, and the
# detailed router then routes every net again over its old wires, so it never runs in the session
# that routes.
proc extract {database spef} {
  global build tech
  file delete $spef
  run_session $database.extract [list "set_thread_count $::env(THREADS)" \
    "read_db [file join $build $database.odb]" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $tech(rcx_rules)" \
    "write_spef $spef"]
  if {![file exists $spef]} {
    error "stage: extraction of $database.odb wrote no SPEF"
  }
}

# Count the violators of a report_check_types report by section, and stop on any line that is not
# a heading, a column title or a violator
proc count_violators {report} {
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "" || [string match "Pin *" $text] || [regexp {^-+$} $text]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $text -> section]} {
      continue
    }
    if {$section ne "" && [string match "*(VIOLATED)" $text]} {
      dict incr counts $section
      continue
    }
    error "check: unexpected line in $report: $line"
  }
  return $counts
}

# Time a database one corner per session, as sign-off does: read the parasitics after the SDC has
# set the port budgets from the tree, then read the SDC again
proc time_corners {database spef} {
  global project
  foreach corner {slow fast} {
    set name $database.$corner
    file delete [report_file $name.electrical.rpt]
    run_session $name.timing [list "source [file join $project flow scripts load.tcl]" \
      "set clock_tree_built 1" \
      "load_stage $database $corner" \
      "read_spef $spef" \
      "read_constraints" \
      "set_propagated_clock \[all_clocks\]" \
      "report_timing_summary $name" \
      [string map [list NAME $name] {write_report NAME.slack [format "setup %.1f hold %.1f"\
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]}] \
      "report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file $name.electrical.rpt]"]
    if {![file exists [report_file $name.electrical.rpt]]} {
      error "check: the $corner session of $database wrote no electrical report"
    }
    set counts [count_violators [report_file $name.electrical.rpt]]
    puts "check: $name [dict get $counts slew] slew, [dict get $counts capacitance] capacitance,\
      [dict get $counts fanout] fanout violations"
  }
}

# Worst setup and hold slack of a corner's timing session, in ps, and stop on a report that does not
# hold them
proc read_slack {report} {
  if {![file exists $report]} {
    error "check: $report does not exist"
  }
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {![regexp {^setup (-?[0-9]+\.[0-9]+) hold (-?[0-9]+\.[0-9]+)$} $text -> setup hold]} {
    error "check: unexpected slack report $report: $text"
  }
  return [list $setup $hold]
}

# The least of a database's setup and hold slack over both corners, in ps
proc least_slack {database} {
  set least {}
  foreach corner {slow fast} {
    foreach slack [read_slack [report_file $database.$corner.slack]] {
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
  }
  return $least
}

# Count the markers of a router's violation report
proc count_markers {report} {
  if {![file exists $report]} {
    error "check: $report does not exist"
  }
  set markers 0
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
  return $markers
}

# Nets that the router must wire
proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

# Run a step of this script in an openroad session of its own and return its exit status
proc run_step {name} {
  global eco_script
  puts "stage: step $name"
  if {[catch {exec env ECO_STEP=$name openroad -no_init -no_splash -exit $eco_script >@ stdout 2>@ stderr} \
      message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "stage: step $name did not run: $message"
    }
    return [lindex $code 2]
  }
  return 0
}

# Run the stage as a sequence of sessions. The edits need both corners' timing (about 3 GB), and
# the router another 7.5 GB, so neither shares a session. Routed in the session of the edits, and
# again there after a stop on DRT-1231, the slice stalled at 1,587 violations in the fifteenth
# iteration, where the same guides read back in a new session were at 487 after four.
if {$step eq "stage"} {
  # Check the counter on a report with a violator that lacks its mark
  set unparsed [file join $project tests cases eco_electrical_unparsed electrical.rpt]
  if {![file exists $unparsed]} {
    error "check: $unparsed does not exist"
  }
  if {![catch {count_violators $unparsed} message]} {
    error "check: $unparsed was counted as $message"
  }
  if {![string match "check: unexpected line*" $message]} {
    error "check: $unparsed failed for another reason: $message"
  }
  puts "check: bad electrical report refused, $message"
  set unparsed [file join $project tests cases eco_slack_unparsed slow.slack]
  if {![catch {read_slack $unparsed} message]} {
    error "check: $unparsed was read as $message"
  }
  if {![string match "check: unexpected slack report*" $message]} {
    error "check: $unparsed failed for another reason: $message"
  }
  puts "check: bad slack report refused, $message"

  # Time the routed database
  extract 5_route $before_spef
  time_corners 5_route $before_spef

  # Edit, then route until the router finds access to every pin
  if {[run_step edit] != 0} {
    error "stage: the edits failed"
  }
  set attempt 1
  while {[set status [run_step route]] == 3 && $attempt < 4} {
    incr attempt
  }
  if {$status != 0} {
    error "stage: detailed route failed after $attempt attempts"
  }

  # Time the result on a fresh extraction, one corner per session
  set eco_spef [file join $build eco.spef]
  extract 5_eco $eco_spef
  time_corners 5_eco $eco_spef

  # Keep the routed database where the ECO left the layout worse than it found it: a lower least
  # slack over setup and hold at both corners, or more router violations. On R22's top route the
  # ECO met hold but left 956 router violations against the route's 110, and on R24's route it
  # ended at -411.7 ps of setup (run R25), both taken into the final stage.
  set before [least_slack 5_route]
  set after [least_slack 5_eco]
  set markers_before [count_markers [report_file route.drc.rpt]]
  set markers_after [count_markers [report_file eco.drc.rpt]]
  puts "timing: least slack $before ps and $markers_before routing violations after the route,\
    $after ps and $markers_after after the ECO"
  if {$after < $before || $markers_after > $markers_before} {
    file copy -force [file join $build 5_eco.odb] [file join $build 5_eco_rejected.odb]
    file copy -force [file join $build 5_route.odb] [file join $build 5_eco.odb]
    file copy -force $before_spef $eco_spef
    puts "stage: the ECO's result is worse than the route's, kept as 5_eco_rejected.odb;\
      5_eco.odb is the routed database"
  }
  puts "stage: eco done after [expr {[clock seconds] - $stage_start}] s"
  exit
}

# Route in detail from the edited database. The router can stop on a pin without access
# (DRT-1231) on a net that was not touched, such as a scan enable pin of the bypass register on
# R15. Destroy that net's wires in the edited database and leave the next attempt to a new session.
if {$step eq "route"} {
  read_db $edited
  set block [ord::get_db_block]
  set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
  # Iterations 0 to 12. The slice's ECO route ends clean after iteration 9 (R18). On R20's top, the
  # router stood at 1,090 violations after iteration 12 (1 h 34 min of iterations), took 3 h 38 min
  # more for iterations 13 to 20, at 6 to 42 min each, and ended at 1,294 (its least 895, after 16).
  set route_options [list -verbose 1 -droute_end_iter 12 -output_drc [report_file eco.drc.rpt]]
  set log [report_file eco.route.log]
  if {[catch {tee -file $log [concat detailed_route $route_options]}]} {
    set handle [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {[llength $pins] == 0} {
      puts "stage: detailed route failed, see $log"
      exit 1
    }
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map [list "\\" ""] $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "stage: no net found on $pin"
        exit 1
      }
      set net [$iterm getNet]
      puts "stage: $pin has no access point, destroying the wires of [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_db $edited
    exit 3
  }

  # Repair antennas on a route that the router finished
  set round 0
  set violations [check_antennas -report_file [report_file eco.antenna.rpt]]
  set capped [expr {[detailed_route_num_drvs] > 0}]
  while {!$capped && $violations > 0 && $round < $route(antenna_rounds)} {
    incr round
    puts "check: antenna round $round, $violations nets"
    repair_antennas
    detailed_route {*}$route_options
    set violations [check_antennas -report_file [report_file eco.antenna.rpt]]
    set capped [expr {[detailed_route_num_drvs] > 0}]
  }
  puts "check: $violations antenna violations after $round repair rounds"

  # Count what the router's checker left
  puts "check: [count_markers [report_file eco.drc.rpt]] routing violations"

  # Count the nets that the router left without wires
  set unrouted 0
  foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "check: $unrouted signal nets without wires"
  report_cell_kinds eco
  save_stage 5_eco
  exit
}

# Edit the routed database
if {$step ne "edit"} {
  error "stage: no step $step"
}

# Load both corners with the extracted parasitics, and read the SDC again after them. Estimate
# every net first, so that the nets the repairs change are estimated again rather than timed by
# wire load models (EST-0027): from placement, or, where the plan asks for it, from the global
# router's routes of the stored guides, which the router then updates for each net that an edit
# changes, so that the edits are judged on the routes that the reroute starts from. On R22's route,
# R23's edits read -94.9 ps of setup on placement estimates and -411.7 ps extracted after the
# reroute, whose nets came back three to six times longer than their pins' spread.
load_stage 5_route {slow fast}
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]

# Where the plan asks for it, take every net's wire off its net while the edits run, and put it back
# afterwards on each net that kept its pins and cells. With the edits judged on the global router's
# parasitics, the resizer destroyed the wires of 1,532 nets whose pins and cells it left as they were
# (trial B of run R24), which the router then had to route again. Taken off after the global route
# in this session, the resizer's first update of the routes stopped on congestion (GRT-0232). With
# both options, the slice's ECO read -62.4 ps of setup in its edit session and -64.8 ps after its
# reroute (under make: -48.2 and -78.5 ps), and only the 752 touched nets were rerouted, but the
# reroute ended at 32 violations after twelve iterations (trial C of run R24), so that neither plan
# asks for them yet.
set keep_wires [expr {[info exists plan(eco_keep_wires)] && $plan(eco_keep_wires)}]
set detached [dict create]
if {$keep_wires} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      dict set detached [$net getName] $wire
    }
  }
  puts "stage: wires of [dict size $detached] nets taken off for the edits"
}

set route_parasitics [expr {[info exists plan(eco_route_parasitics)] && $plan(eco_route_parasitics)}]
if {$route_parasitics} {
  foreach {layers adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  # Route every net globally in this session: with the routes read back from the stored guides,
  # the first net that repair_design added stopped the router (GRT-0183, heap underflow in 3D maze
  # routing, on R24's slice)
  pin_access
  global_route -congestion_report_file [report_file eco.congestion_first.rpt]
  global_route -start_incremental
  estimate_parasitics -global_routing
  puts "stage: touched nets are estimated on their global routes"
} else {
  estimate_parasitics -placement
}
read_parasitics $before_spef
read_constraints
set_propagated_clock [all_clocks]
report_timing_summary eco_before
set block [ord::get_db_block]

# Rename the nets that share an instance's name. The SPEF reader takes their internal nodes for pins
# of that instance and leaves the nets without parasitics.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "stage: renamed net [$net getName] to [$net getName]_net"
    if {[dict exists $detached [$net getName]]} {
      dict set detached "[$net getName]_net" [dict get $detached [$net getName]]
      dict unset detached [$net getName]
    }
    $net rename "[$net getName]_net"
  }
}

# Keep every instance's master and place and every net's pins, to find what the ECO changes
set before_insts [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set before_nets [$net getName] [lsort $pins]
}

# Track the nets that the edits touch in the global router, with the flow's layer adjustments.
# Without it, the router's callbacks crash on the first resized cell (signal 11 in addDirtyNet). The
# resizer then destroys the wires of every net that it changes.
if {!$route_parasitics} {
  foreach {layers adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -start_incremental
}

# Undo an inserted buffer, putting its loads back on its input net
proc remove_inserted {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input [[lindex [$buffer getITerms] 0] getNet]
  set output ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Worst setup and hold slack, over the loaded corners, into a hardened block's inputs and out of its
# outputs
proc block_slacks {inst} {
  set ins {}
  set outs {}
  foreach pin [get_pins -of_objects $inst] {
    switch [get_property $pin direction] {
      input {lappend ins $pin}
      output {lappend outs $pin}
    }
  }
  set slacks {}
  foreach {kind key pins} [list max -to $ins min -to $ins max -through $outs min -through $outs] {
    set worst 1e6
    if {[llength $pins] > 0} {
      foreach path [find_timing_paths -path_delay $kind $key $pins -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

# The least of a block's four slacks, each less its margin
proc block_score {slacks} {
  global margin
  lassign $slacks setup_in hold_in setup_out hold_out
  return [expr {min($setup_in - $margin(route), $setup_out - $margin(route), $hold_in - $margin(hold),
    $hold_out - $margin(hold))}]
}

# Delay the clock pin of each hardened block that the plan names, one buffer at a time beside the
# buffer that drives it, while that raises the least of the block's four slacks. The tree stage sets each block's lead over the
# top's flops on estimated wires, and routing moves the leads by different amounts: on R22's route,
# slice 0 missed setup into its inputs by 112.3 ps at the slow corner and hold out of its outputs by
# 65.5 ps at the fast one, with 114.8 and 50.0 ps to spare on the other two, and seven of the eight
# slices erred the same way (their clocks too early). Hold repair then added 2,338 buffers, and 669
# of the 679 hold misses at the slow corner were on paths out of the slices.
set skew_cell [lindex $tech(cts_buffers) 0]
set block_masters {}
if {[info exists plan(eco_block_clock_masters)]} {
  set block_masters $plan(eco_block_clock_masters)
}
set block_clock_steps 12
set block_buffers 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] ni $block_masters} {
    continue
  }
  set inst [$pin instance]
  set slacks [block_slacks $inst]
  set first $slacks
  set count 0
  while {$count < $block_clock_steps} {
    set driver ""
    foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "clock: no driver on the net of [get_full_name $pin]"
    }
    lassign [$driver getLocation] x y
    set name [get_full_name [insert_buffer -buffer_cell $skew_cell -load_pins [get_full_name $pin] \
      -location [list [microns $x] [microns $y]] -buffer_name eco_block_clock -net_name eco_block_clock_net]]
    [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    set next [block_slacks $inst]
    if {[block_score $next] <= [block_score $slacks] + 0.5} {
      remove_inserted $name
      break
    }
    set slacks $next
    incr count
    incr block_buffers
  }
  puts [format "clock: %s %d buffers; setup in %.1f to %.1f, hold in %.1f to %.1f, setup out %.1f to %.1f,\
    hold out %.1f to %.1f ps" [get_full_name $pin] $count {*}[join [lmap a $first b $slacks {list $a $b}]]]
}
puts "cells: $block_buffers clock buffers added before hardened blocks"
report_timing_summary eco_blocks

# Leave the slew and capacitance misses to the flow before routing. On R15, repair_design buffered
# 208 nets for them (most of them high-fanout select nets and the beat's write fan-out), and with
# those nets to reroute the router's first iteration stood at 7,862 violations at 60%, against
# 1,702 at 50% without them.

# Repair setup with the global route's margin, by sizing and Vt swap alone. Removing buffers took
# out hold buffers, and hold repair then padded an input port path past its setup slack. Without
# a repair_design before it, rebuffering crashed in the global router (signal 11 in
# getPinGridPositions).
repair_timing -setup -setup_margin $margin(route) -repair_tns 100 -sequence sizeup,vt_swap
report_cell_kinds eco_setup
report_timing_summary eco_setup

# Delay the clock of capture flops that still miss setup, one buffer at a time, while the paths that
# the flop launches keep the setup margin and its own input keeps the hold margin. The cone from
# the writeback command register to lane 3's converter is launched from an ungated flop that the
# tree clocks about 90 ps after the converter's gated flops, and the launch side cannot move
# because the register's input port leaves it under 15 ps.
set skew_cost 25
set late_pins {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin(route)] {
  lappend late_pins [get_property $path endpoint]
}
set skewed 0
foreach pin $late_pins {
  set flop [get_full_name [$pin instance]]
  set clock_pin [get_pins -quiet $flop/CLK]
  set outputs [get_pins -quiet $flop/Q*]
  if {$clock_pin eq "" || $outputs eq ""} {
    continue
  }
  for {set step 0} {$step < 3 && [get_property $pin slack_max] < $margin(route)} {incr step} {
    set before [get_property $pin slack_max]
    set launched [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
    if {$launched < $margin(route) + $skew_cost || [get_property $pin slack_min] < $margin(hold) + $skew_cost} {
      break
    }
    set name [get_full_name [insert_buffer -buffer_cell $skew_cell -load_pins [get_full_name $clock_pin] \
      -buffer_name eco_skew -net_name eco_skew_net]]
    set launched [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
    if {$launched < $margin(route) || [get_property $pin slack_min] < $margin(hold)
        || [get_property $pin slack_max] <= $before} {
      remove_inserted $name
      break
    }
    incr skewed
  }
}
puts "cells: [llength $late_pins] endpoints under the setup margin, $skewed clock buffers added before them"
if {$skewed > 0} {
  repair_timing -setup -setup_margin $margin(route) -repair_tns 100 -sequence sizeup,vt_swap
}
report_timing_summary eco_skew

# Repair hold at both corners
repair_hold

# Mend the hold endpoints that repair_hold leaves (RSZ-0064), such as the reset synchroniser, whose
# setup slack is too small for its hold buffers. Put one cell in front of the flop and step it from
# the fastest buffer to the slowest delay cell while hold misses the margin, keeping setup met.
set sizes [concat [lreverse $tech(hold_cells)] $tech(hold_delay_cells)]
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin(hold)] {
  lappend endpoints [get_property $path endpoint]
}
unset_dont_use [get_lib_cells $sizes]
set patched 0
foreach pin $endpoints {
  set name [get_full_name [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_full_name $pin] \
    -buffer_name eco_hold -net_name eco_hold_net]]
  if {[get_property $pin slack_max] < 0} {
    remove_inserted $name
    puts "timing: [get_full_name $pin] hold [format %.1f [get_property $pin slack_min]] ps left, no setup slack for a buffer"
    continue
  }
  set size 0
  while {[get_property $pin slack_min] < $margin(hold) && $size < [llength $sizes] - 1} {
    incr size
    replace_cell $name [lindex $sizes $size]
    if {[get_property $pin slack_max] < 0} {
      incr size -1
      replace_cell $name [lindex $sizes $size]
      break
    }
  }
  puts [format "timing: %s hold %.1f ps, setup %.1f ps behind %s" [get_full_name $pin] \
    [get_property $pin slack_min] [get_property $pin slack_max] [lindex $sizes $size]]
  incr patched
}
puts "cells: [llength $endpoints] hold endpoints under the margin, $patched cells inserted"

# Trade hold delay back on the setup paths that hold repair pushed past zero. Step each delay cell
# on such a path down one size at a time while every hold path through it keeps the margin. The
# paths are read into pins first, because a later slack query frees the path objects (signal 11).
set sizes $tech(hold_delay_cells)
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst ne "NULL" && [$inst liberty_cell] ne "NULL" && [$pin is_driver]
        && [get_name [$inst liberty_cell]] in $sizes} {
      lappend drivers $pin
    }
  }
  lappend failing [get_property $path endpoint] $drivers
}
set traded 0
foreach {endpoint drivers} $failing {
  foreach pin $drivers {
    set inst [$pin instance]
    set size [lsearch -exact $sizes [get_name [$inst liberty_cell]]]
    while {$size > 0 && [get_property $endpoint slack_max] < 0} {
      set before [get_name [$inst liberty_cell]]
      replace_cell [get_full_name $inst] [lindex $sizes [expr {$size - 1}]]
      if {[get_property $pin slack_min] < $margin(hold)} {
        replace_cell [get_full_name $inst] $before
        break
      }
      incr size -1
      incr traded
    }
  }
}
set_dont_use $tech(dont_use)
set_dont_use [get_lib_cells *_ASAP7_75t_R]
puts "cells: [expr {[llength $failing] / 2}] setup endpoints under zero, $traded steps down of delay cells"
report_timing_summary eco_repair
report_cell_kinds eco_hold

# Legalise the new and resized cells alone, with every other cell locked in place
set_placement_padding -global -left 0 -right 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 10}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The shapes of a master's outline, pins and routing and cut obstructions, to find masters that
# differ in their transistors alone (ASAP7's Vt flavours differ only in their implant layers)
proc master_shapes {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Find the cells that were added, removed, resized or moved. Where the plan allows, a cell whose
# new master has the old one's outline, pins and obstructions on routing and cut layers (a Vt swap)
# keeps its wires, since its pins are where they were.
set swap_in_place [expr {[info exists plan(eco_swap_in_place)] && $plan(eco_swap_in_place)}]
set touched [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    dict set touched $name added
    continue
  }
  lassign [dict get $before_insts $name] master origin
  if {$master ne [[$inst getMaster] getName]} {
    if {$swap_in_place && $origin eq [$inst getOrigin]
        && [master_shapes $master] eq [master_shapes [[$inst getMaster] getName]]} {
      incr swapped
      continue
    }
    dict set touched $name resized
  } elseif {$origin ne [$inst getOrigin]} {
    dict set touched $name moved
  }
}
set removed 0
dict for {name record} $before_insts {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set kinds [dict create added 0 resized 0 moved 0]
dict for {name kind} $touched {
  dict incr kinds $kind
}
puts "cells: eco [dict get $kinds added] added, [dict get $kinds resized] resized,\
  [dict get $kinds moved] moved, $removed removed, $swapped swapped in place"

# Find the nets whose pins changed or moved, and destroy the wires that the resizer left on them
set eco_nets {}
set destroyed 0
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    lappend pins "$inst/[[$iterm getMTerm] getName]"
    if {[dict exists $touched $inst]} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins]} {
    lappend eco_nets $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  } elseif {[dict exists $detached $name] && [$net getWire] eq "NULL"} {
    [dict get $detached $name] attach $net
    dict unset detached $name
  }
}
if {$keep_wires} {
  set dropped 0
  dict for {name wire} $detached {
    odb::dbWire_destroy $wire
    incr dropped
  }
  puts "stage: wires put back on the nets that kept their pins and cells, $dropped dropped"
}
set unwired 0
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "stage: [llength $eco_nets] nets touched, wires of $destroyed destroyed here, $unwired nets without wires"
if {$unwired == 0} {
  error "stage: the ECO left no net to route"
}

# Route the nets without wires globally, around the guides of every other net. A full global route
# here, with the router's pin access run once before a detailed_route -no_pin_access, stalled at
# 1,703 violations from the second iteration to the eighth.
global_route -end_incremental -allow_congestion -congestion_report_file [report_file eco.congestion.rpt]

# Measure the global route of each rerouted net against its pins' half perimeter. After R22's route
# the ECO's reroute brought nets back three to six times longer than their pins' spread (run R23),
# which the edits, judged on estimated wires, did not foresee. List the nets whose guides run over
# twice their pins' half perimeter and 20 um, the longest first, with where their pins lie.
set dbu [$block getDbUnitsPerMicron]
set detours {}
set measured 0
set unguided 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    incr unguided
    continue
  }
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    set length [expr {$length + [$box maxDXDY] - [$box minDXDY]}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  incr measured
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set spread [expr {($x1 - $x0) + ($y1 - $y0)}]
  if {$length > 2 * $spread && $length > 20 * $dbu} {
    lappend detours [list $name [expr {double($length) / $dbu}] [expr {double($spread) / $dbu}] \
      [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  }
}
set detours [lsort -real -decreasing -index 1 $detours]
puts "route: $measured rerouted nets measured, [llength $detours] with guides over twice their pins'\
  half perimeter and 20 um, $unguided without guides"
foreach detour [lrange $detours 0 19] {
  puts [format "route: detour %s guides %.1f um, pins' half perimeter %.1f um, pins' centre (%.1f, %.1f)" {*}$detour]
}

write_db $edited
puts "stage: wrote $edited"
