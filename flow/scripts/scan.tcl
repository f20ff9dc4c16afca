# Scan flops and chains

# Replace every plain flop by its scan twin, shift enable on scan_en
proc swap_scan_flops {} {
  global tech
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan: no scan_en port"
  }
  set enable_net [$scan_enable getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $enable_net
  }
  set twins [dict create]
  foreach {plain scan} $tech(scan_flops) {
    dict set twins $plain [$db findMaster $scan]
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
      continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $master] $name]
    foreach term {CLK D QN} {
      set net [dict get $nets $term]
      if {$net ne "NULL"} {
        [$twin findITerm $term] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
    # Hold SI on the flop's own output until the chains are stitched
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$twin findITerm QN] connect $output
    }
    [$twin findITerm SI] connect $output
    incr count
  }
  set left 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      puts "scan: [$inst getName] has no scan twin ($master)"
      incr left
    }
  }
  if {$left > 0} {
    error "scan: $left flops have no scan twin"
  }
  puts "scan: $count flops swapped"
}

# Connect a port to a net, and drop the tie cell that drove it if nothing else uses it
proc move_port {port net} {
  set old [$port getNet]
  $port connect $net
  if {$old eq "NULL" || $old eq $net} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
}

# Edge of the die that a port sits on
proc port_edge {port} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return south
}

# Stitch flops into chains by location. Where a chain starts and ends on one edge, each chain takes
# a band of the die, runs away from that edge along the band's near half and back along its far
# half. Where it starts on one edge and ends on the opposite one, each chain takes a band and
# runs straight across.
proc stitch_chains {flops first_chain chains} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$first_chain\]"]
  set scan_out [$block findBTerm "scan_out\[$first_chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no ports for chain $first_chain"
  }
  set start [port_edge $scan_in]
  set end [port_edge $scan_out]
  # Band across the direction of travel, and the travel coordinate (1 for x, 2 for y)
  if {$start in {west east}} {
    set band 2
    set travel 1
  } else {
    set band 1
    set travel 2
  }
  set away [expr {$start in {west south} ? "-increasing" : "-decreasing"}]
  set back [expr {$start in {west south} ? "-decreasing" : "-increasing"}]

  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index $band $placed]
  set total [llength $placed]
  if {$total < $chains} {
    error "scan: $total flops for $chains chains"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    if {$start eq $end} {
      set half [expr {[llength $members] / 2}]
      set order [concat \
        [lsort -integer $away -index $travel [lrange $members 0 [expr {$half - 1}]]] \
        [lsort -integer $back -index $travel [lrange $members $half end]]]
    } else {
      set order [lsort -integer $away -index $travel $members]
    }
    # End no chain on a synchroniser's first stage
    set last [lindex $order end 0]
    if {[string match *stage1* [$last getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    set index [expr {$first_chain + $chain}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no ports for chain $index"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    foreach item $order {
      set inst [lindex $item 0]
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    move_port $scan_out $previous
    puts "scan: chain $index has [llength $order] flops, $start to $end"
  }
}
