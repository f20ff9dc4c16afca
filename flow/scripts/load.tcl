# Stage set-up

set level $::env(LEVEL)
set stage_start [clock seconds]
set project $::env(PROJECT)
set build $::env(LEVEL_BUILD)
source [file join $build setup technology.tcl]
source [file join $project flow stages.tcl]
source [file join $project flow $level plan.tcl]
# The plan may route the clock nets on other layers than the set-up's
if {[info exists plan(clock_layers)]} {
  set tech(clock_layers) $plan(clock_layers)
}
set_thread_count $::env(THREADS)
file mkdir [file join $build reports]

proc report_file {name} {
  global build
  return [file join $build reports $name]
}

# Read the kit's and the macros' physical views
proc read_physical {} {
  global tech plan
  read_lef $tech(tech_lef)
  foreach lef $tech(cell_lefs) {
    read_lef $lef
  }
  foreach lef $plan(macro_lefs) {
    if {[info exists plan(macro_cover_layer)]} {
      set lef [route_view $lef $plan(macro_cover_layer)]
    }
    read_lef $lef
  }
}

# Copy of a macro's LEF without its obstruction on one layer, which the level puts back as a block
# obstruction. The global router also closes the layer above a macro's top obstruction, so with the
# slices' M6 cover in their own LEF it saw no M7 track over any slice.
proc route_view {lef layer} {
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set skip [expr {$name eq $layer}]
      if {$skip} {
        incr dropped
      }
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  if {$dropped == 0} {
    error "macros: $lef has no $layer obstruction to move"
  }
  set copy [file join $::build setup [file rootname [file tail $lef]].route.lef]
  set handle [open $copy w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "macros: $copy leaves the $layer cover to the block"
  return $copy
}

# Read the timing views of one corner or several, cells first and macros after
proc read_timing {corners} {
  global tech plan
  source $tech(liberty_messages)
  set scope {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set scope [list -corner $corner]
    }
    foreach lib [concat $tech(${corner}_libs) $plan(macro_libs,$corner) $tech(${corner}_driver_libs)] {
      read_liberty {*}$scope $lib
    }
  }
}

# Read the SDC and stop on any name that matches nothing
proc read_constraints {} {
  global build
  set sdc $::env(FLOW_SDC)
  if {![file exists $sdc]} {
    error "constraints: $sdc does not exist"
  }
  tee -variable log [list read_sdc $sdc]
  write_report read_sdc.log $log
  set misses [regexp -all -inline -line {^.*(not found|matches nothing|no .* objects).*$} $log]
  if {[llength $misses] > 0} {
    puts [join $misses "\n"]
    error "constraints: [llength $misses] SDC names match nothing"
  }
}

# Set the layer RC of the estimates: the kit's, and over it the fit to this block's extraction
# where the plan asks for it
proc source_rc {} {
  global tech plan project
  source $tech(set_rc)
  if {[info exists plan(layer_rc)] && $plan(layer_rc)} {
    source [file join $project flow setup layer_rc.tcl]
  }
  set_wire_rc -clock -layer M5
}

# Load the previous stage's database, with the slow corner unless others are named. Once the tree
# is built (a stage sets clock_tree_built), the SDC counts the port budgets from the tree's mean
# arrival and the clocks are propagated.
proc load_stage {name {corners slow}} {
  global build tech
  read_db [file join $build $name.odb]
  read_timing $corners
  source_rc
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $tech(dont_use)
  set_dont_use [get_lib_cells *_ASAP7_75t_R]
}

# Repair hold with the set-up's hold cells alone, and keep setup slack above zero
proc repair_hold {} {
  global tech margin hold
  set barred {}
  foreach cell [get_lib_cells *] {
    if {[sta::LibertyCell_is_buffer $cell] && [get_name $cell] ni [concat $tech(hold_cells) $tech(hold_delay_cells)]} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  unset_dont_use [get_lib_cells $tech(hold_delay_cells)]
  repair_timing -hold -hold_margin $margin(hold) -setup_margin 0 -max_buffer_percent $hold(max_buffer_percent)
  unset_dont_use $barred
  set_dont_use $tech(dont_use)
  set_dont_use [get_lib_cells *_ASAP7_75t_R]
}

# Read the extracted parasitics into every corner that is loaded
proc read_parasitics {spef} {
  set corners [sta::scenes]
  if {[llength $corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc save_stage {name} {
  global build stage_start
  write_db [file join $build $name.odb]
  puts "stage: wrote [file join $build $name.odb] after [expr {[clock seconds] - $stage_start}] s"
}

proc write_report {name text} {
  set handle [open [report_file $name] w]
  puts $handle $text
  close $handle
}

# Fail on endpoints that the SDC leaves untimed; an endpoint that only a set_max_delay bounds
# (an asynchronous reset into its synchroniser) counts as constrained
proc check_constraints {stage} {
  tee -variable log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  write_report $stage.check_setup.rpt $log
  set count 0
  set bounded 0
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (are|is) (\d+) (.*)\.$} $line -> - number section]} {
      if {![string match "unconstrained endpoint*" $section]} {
        incr count $number
      }
    } elseif {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> name]} {
      set paths [find_timing_paths -to [get_pins $name] -path_delay max]
      if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] ne "INF"} {
        incr bounded
      } else {
        puts "constraints: $name is unconstrained"
        incr count
      }
    }
  }
  if {$count > 0} {
    puts $log
    error "constraints: check_setup reports $count problems"
  }
  puts "stage: check_setup clean, $bounded endpoints bounded by set_max_delay alone"
}

# Report slack and the worst paths over the loaded corners, and hold at each corner once the tree
# is built
proc report_timing_summary {stage} {
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "timing: %s WNS %.1f ps TNS %.1f ps" $stage $wns $tns]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > [report_file $stage.paths.rpt]
  report_checks -path_delay max -group_path_count 1 -digits 1
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach name [sta::scenes] {
      set scene [sta::find_scene $name]
      set line "timing: $stage $name"
      foreach {side check} {max setup min hold} {
        set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
        append line [format " %s WNS %.1f ps TNS %.1f ps" $check $worst $total]
      }
      puts $line
    }
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > [report_file $stage.hold_paths.rpt]
  }
  return [list $wns $tns]
}

# Count cells by kind
proc report_cell_kinds {stage} {
  global tech
  set counts [dict create instances 0 flops 0 clock_gates 0 buffers 0 inverters 0 taps 0 macros 0 fast_vt 0 logic 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts instances
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
    } elseif {[string match {DFF*} $name] || [string match {SDF*} $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[string match BUF* $name] || [string match HB* $name]} {
      dict incr counts buffers
    } elseif {[string match INV* $name]} {
      dict incr counts inverters
    } else {
      dict incr counts logic
    }
    if {[string match "*_ASAP7_75t_$tech(vt_fast)" $name]} {
      dict incr counts fast_vt
    }
  }
  set handle [open [report_file $stage.cells.rpt] w]
  dict for {key value} $counts {
    puts $handle "$key $value"
  }
  close $handle
  puts "cells: $stage [dict get $counts instances] instances, [dict get $counts flops] flops,\
    [dict get $counts clock_gates] clock gates, [dict get $counts buffers] buffers,\
    [dict get $counts inverters] inverters, [dict get $counts macros] macros,\
    [dict get $counts fast_vt] $tech(vt_fast)VT"
  return $counts
}

# Fail on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macros: [$inst getName] is [$inst getPlacementStatus]"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macros: [$inst getName] leaves the core"
      incr errors
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macros: [$inst getName] is off the manufacturing grid"
      incr errors
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros: [$first getName] overlaps [$second getName]"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    error "macros: $errors illegal macros"
  }
  puts "macros: [llength $macros] legal"
}

# Ports whose net reaches a cell other than a buffer, clocks, tied and unconnected ports aside
proc unbuffered_ports {} {
  global tech
  set ties [list [lindex $tech(tie_low) 0] [lindex $tech(tie_high) 0]]
  set block [ord::get_db_block]
  set found {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $ties} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$cell eq "" || ![sta::LibertyCell_is_buffer $cell]} {
        lappend found [get_full_name $port]
        break
      }
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Routing blocks beside the macros' east and west edges (plan macro_edge_blocks), as a list of
# {layer xMin yMin xMax yMax} in database units: for each entry {layer inside outside}, a strip along
# each such edge of every macro instance, from inside um within the macro to outside um beyond it
proc macro_edge_boxes {} {
  global plan
  set boxes {}
  if {![info exists plan(macro_edge_blocks)]} {
    return $boxes
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $plan(macro_masters)} {
      continue
    }
    set box [$inst getBBox]
    foreach entry $plan(macro_edge_blocks) {
      lassign $entry layer inside outside
      if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
        error "macros: edge block layer $layer is not in the technology"
      }
      lappend boxes [list $layer [expr {[$box xMin] - [dbu $outside]}] [$box yMin] \
        [expr {[$box xMin] + [dbu $inside]}] [$box yMax]]
      lappend boxes [list $layer [expr {[$box xMax] - [dbu $inside]}] [$box yMin] \
        [expr {[$box xMax] + [dbu $outside]}] [$box yMax]]
    }
  }
  return $boxes
}
