# Clock tree report
source [file join [file dirname [info script]] load.tcl]

set stage $::env(STAGE)
set corner $::env(CORNER)

# Read the stage at one corner, with its extraction once routed and an estimate before
set clock_tree_built 1
read_db [file join $build $stage.odb]
read_timing $corner
source_rc
if {[file exists [file join $build $stage.spef]]} {
  read_parasitics [file join $build $stage.spef]
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_constraints
set_propagated_clock [all_clocks]

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# Flops that the plan clocks ahead of the tree on purpose, which the spread leaves out and the
# report lists with their lead
proc early_flop {inst} {
  global plan
  if {![info exists plan(early_clock_flops)]} {
    return 0
  }
  foreach entry $plan(early_clock_flops) {
    if {[string match [lindex $entry 0] [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set early {}

# Arrival and slew at every register clock pin, flops by the clock that reaches them and macros
# apart. The top's ring flops run on a clock of their own, whose arrival says nothing of the core
# clock's skew.
set flops [dict create]
set macros {}
set slews {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![timed $arrival]} {
    continue
  }
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
  if {[llength $clocks] == 0} {
    error "clock: [get_full_name $pin] is timed but no clock reaches it"
  }
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macros [list $arrival [get_full_name $pin] [join $clocks ,]]
  } elseif {[early_flop [[sta::sta_to_db_pin $pin] getInst]]} {
    lappend early [list $arrival [get_full_name $pin] [join $clocks ,]]
  } else {
    dict lappend flops [join $clocks ,] $arrival
  }
}
if {[dict size $flops] == 0} {
  error "clock: no flop is clocked at $stage"
}

# Slew at the clock pins of the gates, and apart at the inputs of the tree's buffers
set buffer_slews {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set gate [string match ICG* $master]
  if {!$gate && $master ni $tech(cts_buffers)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    if {$gate} {
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    } else {
      lappend buffer_slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}

# Figures in ps: spread and latest arrival over the clocks, each clock's flops apart
set figure(skew) 0.0
set figure(insertion) 0.0
set lines {}
dict for {clock arrivals} $flops {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set figure(skew) [expr {max($figure(skew), $high - $low)}]
  set figure(insertion) [expr {max($figure(insertion), $high)}]
  lappend lines [format "clock: %s %s, %s: %d flops from %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $stage $corner \
    $clock [llength $arrivals] $low $high $mean($clock) [expr {$high - $low}]]
}
set worst [lindex [lsort -real -decreasing -index 0 $slews] 0]
set figure(slew) [lindex $worst 0]
lappend lines [format "clock: %s %s, worst slew %.1f ps at %s over %d clock pins" $stage $corner \
  $figure(slew) [lindex $worst 1] [llength $slews]]
if {[llength $buffer_slews] > 0} {
  set worst [lindex [lsort -real -decreasing -index 0 $buffer_slews] 0]
  lappend lines [format "clock: %s %s, worst slew %.1f ps at %s over %d tree buffer inputs" $stage $corner \
    [lindex $worst 0] [lindex $worst 1] [llength $buffer_slews]]
}
set figure(leads) {}
foreach macro $macros {
  lassign $macro arrival name clock
  if {![info exists mean($clock)]} {
    error "clock: $name is clocked by $clock, which clocks no flop"
  }
  set lead [expr {$mean($clock) - $arrival}]
  lappend figure(leads) $lead
  lappend lines [format "clock: %s %s, %s %.1f ps ahead of the flops" $stage $corner $name $lead]
}
foreach flop $early {
  lassign $flop arrival name clock
  if {![info exists mean($clock)]} {
    error "clock: $name is clocked by $clock, which clocks no other flop"
  }
  lappend lines [format "clock: %s %s, %s %.1f ps ahead of the %s flops, by the plan" $stage $corner $name \
    [expr {$mean($clock) - $arrival}] $clock]
}
puts [join $lines "\n"]
write_report clock_$corner.rpt [join $lines "\n"]

# Hold the figures to a set of limits, and count the misses
proc judge {limits} {
  global figure
  set misses 0
  dict for {name limit} $limits {
    if {$name eq "lead"} {
      lassign $limit low high
      foreach lead $figure(leads) {
        if {$lead < $low || $lead > $high} {
          puts [format "clock: lead %.1f ps is outside %s to %s ps" $lead $low $high]
          incr misses
        }
      }
    } elseif {$figure($name) > $limit} {
      puts [format "clock: %s %.1f ps is over %s ps" $name $figure($name) $limit]
      incr misses
    }
  }
  return $misses
}

# Judge the tree, then a case with a limit that no tree meets, which must be rejected
set limits $cts(limits,$corner)
if {[info exists plan(clock_limits,$corner)]} {
  set limits $plan(clock_limits,$corner)
}
set misses [judge $limits]
source [file join $project tests cases clock_tight_skew limits.tcl]
set case_misses [judge $case(limits)]
if {$case_misses == 0} {
  puts "clock: the tight limits of tests/cases/clock_tight_skew were accepted"
  incr misses
} else {
  puts "clock: the tight limits of tests/cases/clock_tight_skew were rejected, as they must be"
}
if {$misses > 0} {
  error "clock: $misses limits missed at $stage $corner"
}
puts "check: clock tree of $stage within its limits at the $corner corner"
