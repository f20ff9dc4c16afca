# Clock tree
source [file join [file dirname [info script]] load.tcl]

# Build the tree with the slow corner alone, since the tree builder finds no layout for the dummy
# loads of a second corner's libraries (CTS-0118)
load_stage 3_place
estimate_parasitics -placement

# Take the early-clocked macros off the tree
set early_masters {}
if {[info exists plan(early_clock_masters)]} {
  set early_masters $plan(early_clock_masters)
}
set early_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getName] ni $early_masters} {
    continue
  }
  lappend early_pins [list $iterm [$iterm getNet] $pin]
  $iterm disconnect
}
puts "clock: [llength $early_pins] macro clock pins held off the tree"

# Take the flops that the plan clocks early off the tree too, as {instance pattern, least and most
# lead over the mean flop arrival in ps}
set early_flops {}
if {[info exists plan(early_clock_flops)]} {
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    foreach entry $plan(early_clock_flops) {
      lassign $entry pattern least most
      if {[string match $pattern $name]} {
        lappend early_flops [list $iterm [$iterm getNet] $pin $least $most]
        $iterm disconnect
        break
      }
    }
  }
  if {[llength $early_flops] != [llength $plan(early_clock_flops)]} {
    error "clock: [llength $early_flops] flops match the plan's [llength $plan(early_clock_flops)] early flops"
  }
  puts "clock: [llength $early_flops] flops held off the tree to be clocked early"
}

# Build the tree from the set-up's buffers, with dummy loads in the primary Vt
set_dont_use [get_lib_cells *_ASAP7_75t_$tech(vt_fast)]
set level_options {}
if {[info exists plan(cts_options)]} {
  set level_options $plan(cts_options)
}
clock_tree_synthesis -buf_list $tech(cts_buffers) -root_buf $tech(cts_root) \
  -sink_clustering_enable -repair_clock_nets {*}$cts(options) {*}$level_options
report_cts -out_file [report_file cts.rpt]
unset_dont_use [get_lib_cells *_ASAP7_75t_$tech(vt_fast)]
set_dont_use $tech(dont_use)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at the flops in ps
proc timed {arrival} {
  return [expr {[string is double -strict $arrival] && abs($arrival) < 1e9}]
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[timed $arrival] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
      && [llength [get_property $pin clocks]] > 0} {
    lappend arrivals $arrival
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock: flops from %.1f to %.1f ps, mean %.1f ps over %d" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $flop_mean [llength $arrivals]]

# Gate deep gated branches at their leaves, where the plan gives a depth in ps: for each clock gate
# whose flops arrive on average that much or more after its clock pin, put a copy of the gate, with
# the same enable and test enable, in place of each tree buffer that drives flops below it, and a
# buffer in place of the gate itself. The gate's enable then has to arrive only about one leaf
# stage before its flops' clock, not the whole branch's depth before it. The gates of the
# coalescer's lines, the operand registers and the writeback outputs each clock 1,064 to 1,348
# flops along the west strip, and their branches took 312 to 421 ps below the gate on R26's tree,
# where the enables of the coalescer's gates missed by 238 to 268 ps after the tree's repair.
# Copies of the gate sized to the leaf buffer's drive keep the flops' arrival: at 23 fF the
# ICGx3, x4 and x5 take 57, 49 and 46 ps at the slow corner, the BUFx4, x8 and x12 56, 55 and 45.
proc leaf_gate_master {buffer} {
  global tech
  set sizes {ICGx3 ICGx4 ICGx5}
  set index [lsearch -exact $tech(cts_buffers) $buffer]
  if {$index < 0} {
    error "clock: no gate size for the tree buffer $buffer"
  }
  set name [string map [list ICGx1 [lindex $sizes $index]] $tech(clock_gate)]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock: the library has no $name"
  }
  return $master
}

proc tree_buffer {inst} {
  global tech
  return [expr {[[$inst getMaster] getName] in $tech(cts_buffers)}]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# Tree buffers below a net that drive anything but tree buffers, the highest such on each path, and
# the flop clock pins below the net
proc gated_leaves {net} {
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_buffer $inst]} {
      set next [output_net $inst]
      if {$next eq "NULL"} {
        continue
      }
      set only_buffers 1
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && ![tree_buffer [$load getInst]]} {
          set only_buffers 0
        }
      }
      lassign [gated_leaves $next] below below_sinks
      lappend sinks {*}$below_sinks
      if {$only_buffers} {
        lappend leaves {*}$below
      } else {
        # A buffer that drives flops and further buffers is gated itself, with its whole branch
        lappend leaves $inst
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $leaves $sinks]
}

proc gate_at_leaves {depth_limit} {
  global tech
  set block [ord::get_db_block]
  set chosen {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [output_net $inst]
    if {$gclk eq "NULL"} {
      continue
    }
    lassign [gated_leaves $gclk] leaves sinks
    set arrivals {}
    foreach sink $sinks {
      set pin [get_pins -quiet "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      if {$pin ne ""} {
        set arrival [get_property $pin arrival_max_rise]
        if {[timed $arrival]} {
          lappend arrivals $arrival
        }
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set gate_arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    set depth [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $gate_arrival}]
    if {$depth < $depth_limit} {
      continue
    }
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal] && ![tree_buffer [$iterm getInst]]} {
        error "clock: [$inst getName] drives flops itself and cannot be gated at its leaves"
      }
    }
    lappend chosen [list $inst $leaves $depth [llength $sinks]]
  }
  set copies 0
  foreach entry $chosen {
    lassign $entry gate leaves depth sink_count
    set gate_name [$gate getName]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    if {$enable eq "NULL" || $test_enable eq "NULL"} {
      error "clock: $gate_name has an open enable"
    }
    set index 0
    foreach buffer $leaves {
      set input [[$buffer findITerm A] getNet]
      set output [output_net $buffer]
      lassign [$buffer getLocation] x y
      set copy [odb::dbInst_create $block [leaf_gate_master [[$buffer getMaster] getName]] ${gate_name}_leaf_$index]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      odb::dbInst_destroy $buffer
      [$copy findITerm CLK] connect $input
      [$copy findITerm GCLK] connect $output
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test_enable
      incr index
      incr copies
    }
    # The branch's root now runs ungated, through a buffer where the gate stood
    set input [[$gate findITerm CLK] getNet]
    set output [output_net $gate]
    lassign [$gate getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tech(cts_buffers) 0]] ${gate_name}_root]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    odb::dbInst_destroy $gate
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    puts [format "clock: %s gated at %d leaves, %d flops %.1f ps below it" $gate_name $index $sink_count $depth]
  }
  puts "clock: [llength $chosen] gates moved to $copies leaves"
  estimate_parasitics -placement
}
if {[info exists plan(leaf_gate_depth)]} {
  gate_at_leaves $plan(leaf_gate_depth)
}

# Collect the buffered nets of the tree below a root net, with their drivers' arrivals
proc tree_nets {root} {
  global tech
  set found [dict create $root 0.0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $tech(cts_buffers)} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $found $next]} {
          continue
        }
        set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
        if {[timed $arrival]} {
          dict set found $next $arrival
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc distance {net x y} {
  set box [$net getTermBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Lead of the early-clocked macros over the mean flop arrival, the plan's where it names one
lassign $cts(macro_lead) lead_min lead_max
if {[info exists plan(early_clock_lead)]} {
  lassign $plan(early_clock_lead) lead_min lead_max
}
set lead_target [expr {($lead_min + $lead_max) / 2.0}]

# Mean arrival at the clock pins of the flops, blocks aside, in ps, of one clock's flops where a
# clock is named
proc mean_flop_arrival {{clock ""}} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    # A flop held off the tree reads as arriving at 0
    if {![timed $arrival] || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
        || [llength [get_property $pin clocks]] == 0} {
      continue
    }
    if {$clock ne "" && $clock ni [lmap each [get_property $pin clocks] {get_full_name $each}]} {
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    error "clock: no flop is clocked by $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Trim the spread of one clock's flops, where the plan gives a window: walk the tree from the clock
# port and, at the highest branch whose flops all arrive before the window, put delay buffers ahead
# of the branch, no more than keeps its latest flop inside the window. The tree builder balances
# its trees behind the clock gates, and the register tree against them, but the wire buffers that it
# adds afterwards on long branches left the top's core-clock flops spread over 255 ps (726.8 to
# 981.5 ps, slow corner, clock report of a trial tree of R18): the west strip's branches late, the
# fill and request registers in the east strip and the coalescer's middle-channel leaves early.
proc tree_cell {inst} {
  global tech
  set master [[$inst getMaster] getName]
  return [expr {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]
    || [string match CKINV* $master]}]
}

# Latest and earliest flop arrival below each input pin of the tree's cells, into the array extent
proc tree_extent {net clock} {
  global extent
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      set output ""
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set output [$term getNet]
        }
      }
      if {$output eq ""} {
        continue
      }
      lassign [tree_extent $output $clock] sub_low sub_high
      set extent($iterm) [list $sub_low $sub_high]
    } else {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![sta::is_clock $pin] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {$clock ni [lmap each [get_property $pin clocks] {get_full_name $each}]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![timed $arrival]} {
        continue
      }
      set extent($iterm) [list $arrival $arrival]
      set sub_low $arrival
      set sub_high $arrival
    }
    set low [expr {min($low, $sub_low)}]
    set high [expr {max($high, $sub_high)}]
  }
  return [list $low $high]
}

# Delay the branches below a net that arrive early, the highest first, by buffers of a known delay
proc trim_branches {net added top bottom step} {
  global extent trim_count tech
  foreach iterm [$net getITerms] {
    if {![info exists extent($iterm)]} {
      continue
    }
    lassign $extent($iterm) low high
    set low [expr {$low + $added}]
    set high [expr {$high + $added}]
    set count [expr {min(int(floor(($top - $high) / $step)), int(round(($bottom - $low) / $step)))}]
    set count [expr {max(0, min($count, 12))}]
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      incr trim_count
      insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell [lindex $tech(cts_buffers) 0] \
        -location [list [microns $x] [microns $y]] -buffer_name skew_trim_$trim_count \
        -net_name skew_trim_${trim_count}_net
      [$iterm getNet] setSigType CLOCK
    }
    if {[tree_cell $inst]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          trim_branches [$term getNet] [expr {$added + $count * $step}] $top $bottom $step
        }
      }
    }
  }
}

# Trim the spread where the plan asks for it, once the tree's wires are buffered
proc trim_skew {} {
  global plan extent trim_count
  if {![info exists plan(clock_skew_window)]} {
    return
  }
  lassign $plan(clock_skew_window) trim_clock window
  # Legalise the tree's buffers first, since moving them afterwards shifted the flops by up to 37 ps
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  estimate_parasitics -placement
  set trim_port [get_full_name [lindex [get_property [get_clocks $trim_clock] sources] 0]]
  set trim_root [[[ord::get_db_block] findBTerm $trim_port] getNet]
  set trim_count 0
  # Delay of one buffer of the tree's smallest size driving another, in ps, measured on the first
  # buffers ahead of the top's tree (R16: 25.9 and 26.9 ps)
  set trim_step 26.0
  for {set pass 1} {$pass <= 3} {incr pass} {
    array unset extent
    lassign [tree_extent $trim_root $trim_clock] low high
    puts [format "clock: %s flops from %.1f to %.1f ps before trim pass %d, %d buffers so far" \
      $trim_clock $low $high $pass $trim_count]
    if {$high - $low <= $window} {
      break
    }
    trim_branches $trim_root 0.0 $high [expr {$high - $window}] $trim_step
    estimate_parasitics -placement
  }
  array unset extent
  lassign [tree_extent $trim_root $trim_clock] low high
  puts [format "clock: %s flops from %.1f to %.1f ps after %d trim buffers" $trim_clock $low $high $trim_count]
}

# Clock the hardened blocks from a trunk of their own, rooted beside the clock port, with a buffer
# outside each block's clock pin, and delay each branch until its block leads the flops by the
# block's own insertion delay. A slice's tree takes about 500 ps, so the top's registers must be
# clocked that much after the slice clock pins. Balanced by the tree builder against the slices'
# insertion delay, the top's flops spread from 294 to 1,349 ps, driven each through one buffer from
# the top's tree the far slices came up to 560 ps late, and the tree builder refused a tree of the
# slice pins alone (CTS-0065) (R15).
if {[info exists plan(early_clock_tree)] && [llength $early_pins] > 0} {
  set block [ord::get_db_block]
  set halo [dbu $plan(macro_halo)]
  set port [$block findBTerm $plan(early_clock_tree)]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  # The blocks lead the flops of their own clock. The top's ring flops, on a clock of their own,
  # sit near the root and would pull the mean 10 ps early.
  set early_clock ""
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $plan(early_clock_tree)} {
        set early_clock [get_full_name $clock]
      }
    }
  }
  if {$early_clock eq ""} {
    error "clock: no clock is defined on the port $plan(early_clock_tree)"
  }
  set flop_mean [mean_flop_arrival $early_clock]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $tech(cts_root)] macro_clock_root]
  $root setLocation [expr {[$port_box xMax] + [dbu 2.0]}] [$port_box yMin]
  $root setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block macro_clock]
  $macro_net setSigType CLOCK
  foreach term [$root getITerms] {
    if {[$term isInputSignal]} {
      $term connect [$port getNet]
    } elseif {[$term isOutputSignal]} {
      $term connect $macro_net
    }
  }

  # Place a branch buffer outside each block's clock pin
  set branches {}
  set index 0
  foreach entry $early_pins {
    lassign $entry iterm old_net pin
    set macro [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$macro yMax] - $y < $x - [$macro xMin]} {
      set y [expr {[$macro yMax] + $halo + [dbu 0.2]}]
    } else {
      set x [expr {[$macro xMin] - $halo - [dbu 1.0]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tech(cts_root)] macro_clock_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block macro_clock_${index}_pin]
    $branch_net setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        $term connect $macro_net
      } elseif {[$term isOutputSignal]} {
        $term connect $branch_net
      }
    }
    $iterm connect $branch_net
    lappend branches [list $pin $branch_net $x $y]
    incr index
  }

  # Buffer the trunk's long wires
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 100
  estimate_parasitics -placement
  trim_skew
  set trimmed 1
  set flop_mean [mean_flop_arrival $early_clock]

  # Delay the top's own tree at its root until the latest block leads the flops by the least lead
  set tree_root ""
  foreach term [[$port getNet] getITerms] {
    if {[[$term getInst] getName] ne "macro_clock_root"} {
      set tree_root "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  set root_stages 0
  while {$root_stages < 40} {
    set least 1e9
    foreach entry $branches {
      set least [expr {min($least, $flop_mean - [get_property [lindex $entry 0] arrival_max_rise])}]
    }
    if {$least >= $lead_min} {
      break
    }
    incr root_stages
    set root_net [[[sta::sta_to_db_pin [get_pins $tree_root]] getNet] getName]
    insert_buffer -net $root_net -load_pins [get_pins $tree_root] -buffer_cell [lindex $tech(cts_buffers) 0] \
      -buffer_name flop_clock_delay_$root_stages -net_name flop_clock_delay_${root_stages}_net
    [[sta::sta_to_db_pin [get_pins $tree_root]] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set flop_mean [mean_flop_arrival $early_clock]
  }
  puts [format "clock: %d delay buffers ahead of the top's own tree, mean flop arrival %.1f ps" $root_stages $flop_mean]

  # Delay each branch until its lead fits
  set stages 0
  foreach branch $branches {
    lassign $branch pin branch_net x y
    set count 0
    while {$flop_mean - [get_property $pin arrival_max_rise] > $lead_max && $count < 40} {
      incr count
      incr stages
      insert_buffer -net [$branch_net getName] -buffer_cell [lindex $tech(cts_buffers) 0] \
        -location [list [microns $x] [microns $y]] -buffer_name macro_clock_delay_$stages \
        -net_name macro_clock_delay_${stages}_net
      [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
      estimate_parasitics -placement
    }
    puts [format "clock: %s %.1f ps ahead of the flops, %d delay buffers" [get_full_name $pin] \
      [expr {$flop_mean - [get_property $pin arrival_max_rise]}] $count]
  }
  set early_pins {}
}
if {![info exists trimmed]} {
  trim_skew
}

# Connect a clock input to the net, of those given with their drivers' arrivals, nearest to (x, y)
# among those whose arrival puts the clock pin between the least and the most lead over the mean
# flop arrival. Try up to five nets, each time counting the wire from the last try (extra, in ps,
# before the first), and return the lead reached.
proc connect_for_lead {iterm pin nets x y flop_mean least most extra} {
  set target [expr {($least + $most) / 2.0}]
  set tried {}
  set lead 0.0
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set best ""
    set best_cost 1e30
    dict for {net arrival} $nets {
      if {$net in $tried} {
        continue
      }
      set error [expr {abs($flop_mean - $arrival - $extra - $target)}]
      set inside [expr {$error <= ($most - $least) / 2.0 - 5}]
      set cost [expr {$inside ? [distance $net $x $y] : 1e12 + $error}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      break
    }
    lappend tried $best
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $best
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    set lead [expr {$flop_mean - $arrival}]
    if {$lead >= $least && $lead <= $most} {
      break
    }
    set extra [expr {$arrival - [dict get $nets $best]}]
  }
  return $lead
}

# Drive each macro clock pin through its own buffer beside the macro, outside the edge that holds
# the pin, from the tree net that gives the lead over the flops, the nearest such net first. The
# SRAMs need 50 ps of input hold, and an early clock gives it without buffers on their inputs and
# lends the read path the same time. The buffer keeps the macro's clock load off the tree.
set halo [dbu $plan(macro_halo)]
set index 0
foreach entry $early_pins {
  lassign $entry iterm root pin
  set macro [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set to_west [expr {$x - [$macro xMin]}]
  set to_east [expr {[$macro xMax] - $x}]
  set to_south [expr {$y - [$macro yMin]}]
  set to_north [expr {[$macro yMax] - $y}]
  set nearest [tcl::mathfunc::min $to_west $to_east $to_south $to_north]
  if {$nearest == $to_north} {
    set y [expr {[$macro yMax] + $halo + [dbu 0.2]}]
  } elseif {$nearest == $to_south} {
    set y [expr {[$macro yMin] - $halo - [dbu 1.0]}]
  } elseif {$nearest == $to_west} {
    set x [expr {[$macro xMin] - $halo - [dbu 1.0]}]
  } else {
    set x [expr {[$macro xMax] + $halo + [dbu 0.2]}]
  }
  set nets [tree_nets $root]

  # Place the buffer, then move its input from net to net until the lead fits
  set name early_clock_$index
  incr index
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tech(cts_buffers) 0]] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The net gets a name of its own: a netlist may not give a wire and a cell one name
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  $iterm connect $output_net
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      set input $buffer_iterm
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $output_net
    }
  }
  set lead [connect_for_lead $input $pin $nets $x $y $flop_mean $lead_min $lead_max 30.0]
  puts [format "clock: %s on %s through %s, %.1f ps ahead of the flops" \
    [get_full_name $pin] [[$input getNet] getName] $name $lead]
}

# Clock each early flop from the ungated tree net nearest to it whose arrival gives the plan's lead
# over the mean flop arrival. The core reset synchroniser's output register drives the synchronous
# reset of nearly every top register and the coalescer's line gate enables across the die, and from
# the mean arrival its paths missed by up to 92 ps at global route on R26's layout (to l1req_valid).
proc ungated_nets {root} {
  set found [dict create]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # The blocks' own trunk is no tap for a flop
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match macro_clock* [$inst getName]]} {
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL" || [dict exists $found $next]} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/[[[$inst getMaster] findMTerm Y] getName]] arrival_max_rise]
      if {[timed $arrival]} {
        dict set found $next $arrival
        lappend queue $next
      }
    }
  }
  return $found
}
if {[llength $early_flops] > 0} {
  set flop_mean [mean_flop_arrival]
  foreach entry $early_flops {
    lassign $entry iterm root pin least most
    lassign [[$iterm getInst] getLocation] x y
    set nets [ungated_nets $root]
    # The wire from the net to the pin adds to the driver's arrival: 10 ps at the first try
    set lead [connect_for_lead $iterm $pin $nets $x $y $flop_mean $least $most 10.0]
    if {$lead < $least || $lead > $most} {
      error [format "clock: no tree net gives %s a lead of %s to %s ps (%.1f ps at the last try)" \
        [get_full_name $pin] $least $most $lead]
    }
    puts [format "clock: %s on %s, %.1f ps ahead of the flops" [get_full_name $pin] [[$iterm getNet] getName] $lead]
  }
}

# Legalise the tree's buffers
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > [report_file tree.skew.rpt]
save_stage 4_tree
