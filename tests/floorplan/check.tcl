# Floorplan and scan check

set project $::env(PROJECT)
set build [file join $project build]
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
# The top's settings name the slice views
if {![info exists ::env(SLICE_VIEWS)]} {
  set ::env(SLICE_VIEWS) [file join $build vfu_slice abstract]
}
set_thread_count 1

set passed 0
set failed 0
set expect_failure 0
proc result {name ok {detail ""}} {
  global passed failed expect_failure
  if {$expect_failure} {
    if {!$ok} {
      incr failed
      puts "check: rejects $name $detail"
    }
    return
  }
  if {$ok} {
    incr passed
    puts "check: PASS $name"
  } else {
    incr failed
    puts "check: FAIL $name $detail"
  }
}

# Targets of the specification and the plan
set target(edges,vfu_slice) {
  north {clk addr_* notice_*}
  west {rst_n scan_en scan_in* scan_out* disp_* wbcmd_* wbout_*}
  east {beat_* merge_*}
}
set target(edges,geyser_vfu) {
  west {clk rst_n op_* wb_*}
  east {l1req_* l1rsp_*}
  north {ring_clk ring_rst_n ring_in_* scan_en scan_in* scan_out*}
  south {ring_out_* scan_in* scan_out*}
}
set target(macros,vfu_slice) {fakeram7_64x256 4 fakeram7_128x64 2}
set target(macros,geyser_vfu) {vfu_slice 8}
set target(orientations) {R0 MY}
set target(top_layer,vfu_slice) M6
set target(top_layer,geyser_vfu) M7
set target(supply_pins,vfu_slice) M6
set target(utilization) 0.48
set target(utilization_tolerance) 0.04
set target(fast_vt_share) 0.28
set target(chains,vfu_slice) 4
set target(chains,geyser_vfu) 40
set target(channel) 12.0
set target(aspect) 2.0

# Layer order from the technology set-up
proc layer_rank {name} {
  global tech
  return [lsearch -exact $tech(routing_layers) $name]
}

# Edges that a port may sit on (the scan ports of the top on the north and the south edge)
proc target_edges {level port} {
  global target
  set edges {}
  foreach {edge patterns} $target(edges,$level) {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend edges $edge
        break
      }
    }
  }
  return $edges
}

# Hold a settings file to the targets
proc check_settings {level plan_file label} {
  global tech target plan
  array unset plan
  source $plan_file

  set orientations_ok 1
  set counts [dict create]
  foreach entry $plan(macros) {
    lassign $entry slot pattern master orient x y
    if {$orient ni $target(orientations)} {
      set orientations_ok 0
      set bad "$slot is $orient"
    }
    dict incr counts $master
  }
  result "$label macro orientation" $orientations_ok [expr {$orientations_ok ? "" : $bad}]
  set count_ok 1
  foreach {master count} $target(macros,$level) {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
      set count_ok 0
    }
  }
  result "$label macro count" $count_ok $counts

  set edges_ok 1
  set layers_ok 1
  foreach group $plan(pins) {
    lassign $group name edge layer start end patterns
    foreach pattern $patterns {
      set port [lindex [split $pattern {[}] 0]
      if {$edge ni [target_edges $level $port]} {
        set edges_ok 0
        set bad "$pattern on $edge"
      }
    }
    if {[layer_rank $layer] > [layer_rank $target(top_layer,$level)]} {
      set layers_ok 0
    }
  }
  result "$label pin sides" $edges_ok [expr {$edges_ok ? "" : $bad}]
  result "$label pin layers" $layers_ok

  result "$label keep-out" [expr {$plan(macro_halo) >= 1.0}] "halo $plan(macro_halo)"
  if {$level eq "vfu_slice"} {
    result "$label utilization target" [expr {abs($plan(utilization) - $target(utilization)) < 1e-6}] $plan(utilization)
    set supply_ok [expr {$plan(supply_pins) eq $target(supply_pins,$level)}]
    foreach strap $plan(straps) {
      if {[layer_rank [lindex $strap 0]] > [layer_rank $target(top_layer,$level)]} {
        set supply_ok 0
      }
    }
    result "$label supply layers" $supply_ok
  }
  result "$label routing layers" [expr {[lindex $tech(signal_layers) 1] eq $target(top_layer,$level)}] $tech(signal_layers)
}

# Scan inputs and ports that a net reaches, through buffers and inverters
proc scan_successors {net} {
  set inputs {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]])} {
      lappend inputs $iterm
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [scan_successors [$output getNet]] more more_ports
          lappend inputs {*}$more
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $inputs $ports]
}

proc microns {dbu} {
  global block
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# Hold a placed database to its settings and the targets
proc check_database {level} {
  global tech target plan block
  set die [$block getDieArea]

  # Macros: count, orientation, place and keep-out
  set macros {}
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set count_ok 1
  foreach {master count} $target(macros,$level) {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
      set count_ok 0
    }
  }
  result "$level placed macro count" $count_ok $counts
  set orient_ok 1
  set place_ok 1
  foreach inst $macros {
    if {[$inst getOrient] ni $target(orientations)} {
      set orient_ok 0
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      set place_ok 0
    }
  }
  result "$level placed macro orientation" $orient_ok
  result "$level macros fixed" $place_ok
  set halo [expr {round($plan(macro_halo) * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      set other [$cell getBBox]
      if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
        incr intruders
      }
    }
  }
  result "$level keep-outs clear" [expr {$intruders == 0}] "$intruders cells inside halos"

  # Pins on their interface's edge and below the top layer
  set wrong {}
  set high 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected [target_edges $level [lindex [split $name {[}] 0]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge ""
        if {[$box xMin] == [$die xMin]} {set edge west}
        if {[$box xMax] == [$die xMax]} {set edge east}
        if {[$box yMax] == [$die yMax]} {set edge north}
        if {[$box yMin] == [$die yMin]} {set edge south}
        if {$edge ni $expected} {
          lappend wrong "$name on '$edge'"
        }
        if {[layer_rank [[$box getTechLayer] getName]] > [layer_rank $target(top_layer,$level)]} {
          incr high
        }
      }
    }
  }
  result "$level placed pin sides" [expr {[llength $wrong] == 0}] [lrange $wrong 0 4]
  result "$level placed pin layers" [expr {$high == 0}]

  # Scan: every flop a scan flop, every chain from its input port to its output port
  set flops 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr flops
    } elseif {[string match DFF* $master]} {
      incr plain
    }
  }
  result "$level every flop scan" [expr {$plain == 0}] "$plain plain flops"
  set chained 0
  set complete 0
  for {set chain 0} {$chain < 64} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      break
    }
    set net [$port getNet]
    set length 0
    set ends 0
    while {$net ne "NULL" && $length <= $flops} {
      lassign [scan_successors $net] inputs ports
      set net "NULL"
      if {[llength $inputs] == 1} {
        set input [lindex $inputs 0]
        set inst [$input getInst]
        if {[[$inst getMaster] isBlock]} {
          # Continue through a hardened block's chain of the same number
          set output [string map {scan_in scan_out} [[$input getMTerm] getName]]
          set net [[$inst findITerm $output] getNet]
        } else {
          set net [[$inst findITerm QN] getNet]
          incr length
        }
      } elseif {"scan_out\[$chain\]" in $ports} {
        set ends 1
      }
    }
    if {$ends} {
      incr complete
      incr chained $length
    }
  }
  result "$level scan chains" [expr {$complete == $target(chains,$level)}] "$complete complete chains"
  result "$level flops on chains" [expr {$chained == $flops}] "$chained of $flops"

  # Utilization over the rows, taps in, fill and decap out
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set cell_area 0
  set fast 0
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr instances
      continue
    }
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr instances
    if {[string match "*_ASAP7_75t_$tech(vt_fast)" [$master getName]]} {
      incr fast
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set share [expr {double($fast) / $instances}]
  result "$level fast Vt share" [expr {$share <= $target(fast_vt_share)}] [format "%.1f%%" [expr {100 * $share}]]
  if {$level eq "vfu_slice"} {
    set utilization [expr {$cell_area / $row_area}]
    result "$level utilization" [expr {abs($utilization - $target(utilization)) <= $target(utilization_tolerance)}] \
      [format "%.1f%%" [expr {100 * $utilization}]]
  }

  # Top: one column of slices in R0, north to south by number, narrow channels, outline 1:2
  if {$level eq "geyser_vfu"} {
    set aspect [expr {double([$die dy]) / [$die dx]}]
    result "$level outline 1:2" [expr {abs($aspect - $target(aspect)) < 0.02}] [format "%.3f" $aspect]
    set slices [lsort -dictionary [lmap inst $macros {$inst getName}]]
    set column_ok 1
    set widest 0.0
    set previous ""
    foreach name $slices {
      set inst [$block findInst $name]
      if {$previous ne ""} {
        if {[[$inst getBBox] xMin] != [[$previous getBBox] xMin]} {
          set column_ok 0
        }
        set channel [microns [expr {[[$previous getBBox] yMin] - [[$inst getBBox] yMax]}]]
        if {$channel < 0} {
          set column_ok 0
        }
        set widest [expr {max($widest, $channel)}]
      }
      set previous $inst
    }
    result "$level slices in one column" $column_ok $slices
    result "$level channels" [expr {$widest <= $target(channel)}] [format "%.2f um" $widest]
  }
}

# Settings and database of each level, placed unless another stage is named
set stage 3_place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
foreach level {vfu_slice geyser_vfu} {
  set database [file join $build $level $stage.odb]
  if {$level eq "geyser_vfu" && ![file exists $database]} {
    if {$stage ne "3_place"} {
      result "$level $stage database" 0 "no $database"
    }
    puts "check: the top has no $stage database, so only its settings are checked"
  }
  array unset tech
  set setup [file join $build $level setup technology.tcl]
  if {![file exists $setup]} {
    result "$level technology set-up" 0 "no $setup"
    continue
  }
  source $setup
  check_settings $level [file join $project flow $level plan.tcl] $level
  if {[file exists $database]} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    check_database $level
  } elseif {$level eq "vfu_slice"} {
    result "$level placed database" 0 "no $database"
  }
}

# The bad-input case must be rejected
array unset tech
source [file join $build vfu_slice setup technology.tcl]
set before $failed
set passed_before $passed
puts "check: bad case tests/cases/floorplan_rotated_macro, expected to fail"
set expect_failure 1
check_settings vfu_slice [file join $project tests cases floorplan_rotated_macro plan.tcl] "bad case"
set expect_failure 0
set rejected [expr {$failed > $before}]
set failed $before
set passed $passed_before
result "bad case rejected" $rejected

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
