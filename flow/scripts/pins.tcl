# Pin placement
source [file join [file dirname [info script]] load.tcl]
load_stage 2_floorplan

# Expand a port pattern to port names, lowest bit first
proc expand_ports {pattern} {
  set block [ord::get_db_block]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus high low]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
    return $names
  }
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $pattern} {
      lappend found [list $name -1]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $pattern]\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend found [list $name $bit]
    }
  }
  return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}

# Spans along an edge that a supply strap on the same layer covers
proc strap_spans {layer} {
  global plan
  set spans {}
  lassign $plan(core) core_x0 core_y0 core_x1 core_y1
  foreach strap $plan(straps) {
    lassign $strap strap_layer width spacing pitch offset
    if {$strap_layer ne $layer} {
      continue
    }
    if {$::tech(direction,$layer) eq "vertical"} {
      set origin $core_x0
      set limit $core_x1
    } else {
      set origin $core_y0
      set limit $core_y1
    }
    for {set start [expr {$origin + $offset}]} {$start < $limit} {set start [expr {$start + $pitch}]} {
      lappend spans [list [expr {$start - 0.1}] [expr {$start + 2 * $width + $spacing + 0.1}]]
    }
  }
  return $spans
}

# Spread an ordered group of ports over free tracks of one edge
proc place_group {name edge layer start end patterns} {
  set ports {}
  foreach pattern $patterns {
    set expanded [expand_ports $pattern]
    if {[llength $expanded] == 0} {
      error "pins: $pattern matches no port"
    }
    lappend ports {*}$expanded
  }
  set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  if {$edge in {east west}} {
    set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  }
  set spans [strap_spans $layer]
  set tracks {}
  foreach position $grid {
    set microns [microns $position]
    if {$microns < $start || $microns > $end} {
      continue
    }
    set blocked 0
    foreach span $spans {
      if {$microns >= [lindex $span 0] && $microns <= [lindex $span 1]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend tracks $microns
    }
  }
  set count [llength $ports]
  if {[llength $tracks] < 2 * $count} {
    error "pins: $name needs [expr {2 * $count}] tracks on $layer from $start to $end, has [llength $tracks]"
  }
  lassign $::plan(die) die_x0 die_y0 die_x1 die_y1
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  for {set index 0} {$index < $count} {incr index} {
    set position [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    switch $edge {
      north {set location [list $position $die_y1]; set size [list $width 0.4]}
      south {set location [list $position $die_y0]; set size [list $width 0.4]}
      east  {set location [list $die_x1 $position]; set size [list 0.4 $width]}
      west  {set location [list $die_x0 $position]; set size [list 0.4 $width]}
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts "pins: $name, $count on the $edge edge, $layer, $start to $end um"
}

# Place every interface
foreach group $plan(pins) {
  place_group {*}$group
}

# Fail on a port left unplaced
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports unplaced"
}

save_stage 2_pins
