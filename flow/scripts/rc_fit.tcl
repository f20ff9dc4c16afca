# Layer RC fit

source [file join [file dirname [info script]] load.tcl]
set step $::env(RC_STEP)
set tables $::env(RC_TABLES)
file mkdir $tables

# Routing layers and the cut layer above each, by name and number in the technology
proc layer_columns {} {
  global routing cuts
  set routing {}
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 && [string match M* [$layer getName]]} {
      lappend routing [list [$layer getName] [$layer getNumber]]
      set above [$layer getUpperLayer]
      if {$above ne "NULL" && [$above getType] eq "CUT"} {
        lappend cuts [list [$above getName] [$above getNumber]]
      }
    }
  }
}

# Load one database at the slow corner with the flow's estimate and SDC
proc load_database {path} {
  global tech
  set ::clock_tree_built 1
  read_db $path
  read_timing slow
  source $tech(set_rc)
  set_wire_rc -clock -layer M5
  read_constraints
  set_propagated_clock [all_clocks]
  layer_columns
}

proc write_table {name header rows} {
  set handle [open $name w]
  puts $handle "# $header"
  foreach row $rows {
    puts $handle $row
  }
  close $handle
  puts "rc: wrote [llength $rows] nets to $name"
}

# Read a table into its header and rows
proc read_table {name} {
  if {![file exists $name]} {
    error "rc: table $name does not exist, run its step first"
  }
  set handle [open $name]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set header [string range [lindex $lines 0] 2 end]
  return [list $header [lrange $lines 1 end]]
}

# Record each net's global route by layer, in um, and its vias by cut layer
if {$step eq "global_route"} {
  set database $::env(RC_DATABASE)
  puts "rc: $level global route from $database"
  load_database $database
  estimate_parasitics -global_routing
  set rows {}
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set lengths [grt::route_layer_lengths $net]
    set row [list [$net getName] [string tolower [$net getSigType]]]
    set total 0
    foreach entry $routing {
      set length [ord::dbu_to_microns [lindex $lengths [lindex $entry 1]]]
      lappend row $length
      set total [expr {$total + $length}]
    }
    foreach entry $cuts {
      lappend row [lindex $lengths [lindex $entry 1]]
    }
    if {$total == 0} {
      incr unrouted
      continue
    }
    lappend rows $row
  }
  puts "rc: $unrouted nets have no global route (single-gcell or unconnected) and are left out"
  write_table [file join $tables $level.fit_global_route.txt] \
    "layers [lmap entry $routing {lindex $entry 0}] cuts [lmap entry $cuts {lindex $entry 0}] from $database" $rows
  exit 0
}

# Record each net's routed length, extracted wire capacitance in fF and resistance in ohm
if {$step eq "final"} {
  set database $::env(RC_DATABASE)
  set spef $::env(RC_SPEF)
  puts "rc: $level extraction from $database and $spef"
  load_database $database
  tee -variable spef_log -quiet [list read_spef $spef]

  # Leave out the nets with SPEF nodes that the netlist lacks, which read_spef takes for pins
  # where an instance and a net share a name
  set incomplete {}
  foreach {- node} [regexp -all -inline -line {STA-1652.* pin (\S+) not found} $spef_log] {
    lappend incomplete [lindex [split $node :] 0]
  }
  if {[llength $incomplete] != [regexp -all -line {STA-1652} $spef_log]} {
    error "rc: unparsed SPEF warnings in\n$spef_log"
  }
  set incomplete [lsort -unique $incomplete]
  puts "rc: read $spef, [llength $incomplete] nets with nodes not in the netlist left out: [lrange $incomplete 0 9]"
  set scene [sta::cmd_scene]
  set rows {}
  set unannotated 0
  foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    set wire [$net getWire]
    if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL" || [get_full_name $sta_net] in $incomplete} {
      continue
    }
    set lengths [drt::route_layer_lengths $wire]
    set routed 0
    set by_layer {}
    foreach entry $routing {
      set length [ord::dbu_to_microns [lindex $lengths [lindex $entry 1]]]
      set routed [expr {$routed + $length}]
      lappend by_layer $length
    }
    set capacitance [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    set resistance [rsz::sum_parasitic_network_resist $sta_net]
    if {$capacitance <= 0} {
      incr unannotated
      continue
    }
    lappend rows [list [$net getName] [string tolower [$net getSigType]] \
      [format %.3f $routed] [format %.5g $capacitance] [format %.5g $resistance] {*}$by_layer]
  }
  if {$unannotated > 0} {
    puts "rc: $unannotated routed nets have no extracted capacitance and are left out"
  }
  write_table [file join $tables $level.fit_final.txt] "net type routed_um wire_cap_ff wire_res_ohm [lmap entry $routing {lindex $entry 0}] from $spef" $rows
  exit 0
}

if {$step ne "fit"} {
  error "rc: unknown step '$step'"
}

# Solve the normal equations of a weighted least-squares fit by Gaussian elimination. A column
# with no data is left at zero, which the caller reads as not fitted.
proc least_squares {rows targets weights width} {
  for {set i 0} {$i < $width} {incr i} {
    for {set j 0} {$j <= $width} {incr j} {
      set normal($i,$j) 0.0
    }
  }
  foreach row $rows target $targets weight $weights {
    for {set i 0} {$i < $width} {incr i} {
      set a [lindex $row $i]
      if {$a == 0} {
        continue
      }
      for {set j 0} {$j < $width} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + $weight * $a * [lindex $row $j]}]
      }
      set normal($i,$width) [expr {$normal($i,$width) + $weight * $a * $target}]
    }
  }
  set active {}
  for {set i 0} {$i < $width} {incr i} {
    if {$normal($i,$i) > 0} {
      lappend active $i
    }
  }
  foreach pivot $active {
    set best $pivot
    foreach row $active {
      if {$row > $pivot && abs($normal($row,$pivot)) > abs($normal($best,$pivot))} {
        set best $row
      }
    }
    if {$best != $pivot} {
      for {set j 0} {$j <= $width} {incr j} {
        set swap $normal($pivot,$j)
        set normal($pivot,$j) $normal($best,$j)
        set normal($best,$j) $swap
      }
    }
    if {$normal($pivot,$pivot) == 0} {
      error "rc: the fit is singular at column $pivot"
    }
    foreach row $active {
      if {$row == $pivot} {
        continue
      }
      set factor [expr {$normal($row,$pivot) / $normal($pivot,$pivot)}]
      if {$factor == 0} {
        continue
      }
      for {set j 0} {$j <= $width} {incr j} {
        set normal($row,$j) [expr {$normal($row,$j) - $factor * $normal($pivot,$j)}]
      }
    }
  }
  set result {}
  for {set i 0} {$i < $width} {incr i} {
    if {$i in $active} {
      lappend result [expr {$normal($i,$width) / $normal($i,$i)}]
    } else {
      lappend result 0.0
    }
  }
  return $result
}

proc dot {row coefficients} {
  set sum 0.0
  foreach a $row c $coefficients {
    set sum [expr {$sum + $a * $c}]
  }
  return $sum
}

# Fit relative errors, drop the nets that stay off by more than the trim limit, and fit again, so
# that nets which detailed routing took far from their global route do not pull every layer. The
# columns in fixed keep their given values.
proc fit_columns {rows targets width fixed trim} {
  set keep [lrepeat [llength $rows] 1]
  for {set round 0} {$round < 3} {incr round} {
    set fit_rows {}
    set fit_targets {}
    set weights {}
    foreach row $rows target $targets kept $keep {
      if {!$kept} {
        continue
      }
      set residual $target
      set free {}
      for {set i 0} {$i < $width} {incr i} {
        if {[dict exists $fixed $i]} {
          set residual [expr {$residual - [lindex $row $i] * [dict get $fixed $i]}]
          lappend free 0
        } else {
          lappend free [lindex $row $i]
        }
      }
      lappend fit_rows $free
      lappend fit_targets $residual
      lappend weights [expr {1.0 / ($target * $target)}]
    }
    set coefficients [least_squares $fit_rows $fit_targets $weights $width]
    dict for {i value} $fixed {
      lset coefficients $i $value
    }
    set keep {}
    foreach row $rows target $targets {
      lappend keep [expr {abs([dot $row $coefficients] / $target - 1) <= $trim}]
    }
  }
  return [list $coefficients [expr {[llength $rows] - [tcl::mathop::+ {*}$keep]}]]
}

# Share of rows within the tolerance
proc share_within {rows targets coefficients tolerance} {
  set count 0
  foreach row $rows target $targets {
    if {abs([dot $row $coefficients] / $target - 1) <= $tolerance} {
      incr count
    }
  }
  return [expr {double($count) / [llength $rows]}]
}

# Read the platform's values, per um in the library's units
set levels $::env(RC_LEVELS)
set output $::env(RC_OUTPUT)
set run $::env(RC_RUN)
set handle [open $tech(set_rc)]
set text [read $handle]
close $handle
foreach {- kind name value} [regexp -all -inline -line {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set stock(resistance,$name) $value
}
foreach {- name value} [regexp -all -inline -line {^\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+(\S+)} $text] {
  set stock(capacitance,$name) $value
}
if {![info exists stock(capacitance,M2)]} {
  error "rc: no layer values read from $tech(set_rc)"
}
read_liberty [lindex $tech(slow_libs) 0]
set resistance_unit [sta::resistance_sta_ui 1.0]
set capacitance_unit [sta::capacitance_sta_ui 1e-15]

# Join the two tables of each level by net name
set length_limit 20.0
set layer_names {}
set samples {}
foreach fit_level $levels {
  lassign [read_table [file join $tables $fit_level.fit_global_route.txt]] header rows
  if {![regexp {^layers (.*) cuts (.*) from } $header -> names cut_names]} {
    error "rc: unreadable header '$header'"
  }
  if {$layer_names ne "" && $names ne $layer_names} {
    error "rc: $fit_level has layers $names against $layer_names"
  }
  set layer_names $names
  foreach row $rows {
    set route([lindex $row 0]) [lrange $row 2 end]
  }
  set joined 0
  lassign [read_table [file join $tables $fit_level.fit_final.txt]] header rows
  foreach row $rows {
    lassign $row name type routed capacitance resistance
    if {![info exists route($name)] || $routed <= $length_limit} {
      continue
    }
    set values $route($name)
    lappend samples [list $fit_level $name $type $routed $capacitance $resistance \
      [lrange $values 0 [llength $layer_names]-1] [lrange $values [llength $layer_names] end]]
    incr joined
  }
  array unset route
  puts "rc: $fit_level gives $joined routed nets over $length_limit um with a global route"
}
if {[llength $samples] < 100} {
  error "rc: only [llength $samples] nets to fit on"
}

# Fit capacitance per um of each layer to the extracted wire capacitance, holding a layer that fits
# negative at the platform's value
set rows {}
set targets {}
foreach sample $samples {
  lappend rows [lindex $sample 6]
  lappend targets [lindex $sample 4]
}
set fixed {}
set width [llength $layer_names]
while 1 {
  lassign [fit_columns $rows $targets $width $fixed 0.3] capacitance trimmed
  set negative 0
  set i 0
  foreach value $capacitance name $layer_names {
    if {$value < 0} {
      dict set fixed $i [expr {$stock(capacitance,$name) / $capacitance_unit}]
      puts "rc: $name capacitance fits negative, held at the platform's value"
      set negative 1
    }
    incr i
  }
  if {!$negative} {
    break
  }
}
set stock_capacitance [lmap name $layer_names {
  expr {[info exists stock(capacitance,$name)] ? $stock(capacitance,$name) / $capacitance_unit : 0.0}
}]
set capacitance_share [expr {100 * [share_within $rows $targets $capacitance 0.10]}]
puts [format "rc: capacitance within 10%%: %.1f%% fitted, %.1f%% stock, %d of %d nets trimmed from the fit" \
  $capacitance_share [expr {100 * [share_within $rows $targets $stock_capacitance 0.10]}] $trimmed [llength $rows]]

# Fit resistance per um of each layer and per via to the extracted resistance. The vias are fitted
# too because they carry about a seventh of a net's resistance.
set rows {}
set targets {}
foreach sample $samples {
  if {[lindex $sample 5] > 0} {
    lappend rows [concat [lindex $sample 6] [lindex $sample 7]]
    lappend targets [lindex $sample 5]
  }
}
set columns [concat $layer_names $cut_names]
set fixed {}
set width [llength $columns]
while 1 {
  lassign [fit_columns $rows $targets $width $fixed 0.3] resistance trimmed
  set negative 0
  set i 0
  foreach value $resistance name $columns {
    if {$value < 0} {
      set value 0.0
      if {[info exists stock(resistance,$name)]} {
        set value [expr {$stock(resistance,$name) / $resistance_unit}]
      }
      dict set fixed $i $value
      puts "rc: $name resistance fits negative, held at the platform's value"
      set negative 1
    }
    incr i
  }
  if {!$negative} {
    break
  }
}
set stock_resistance [lmap name $columns {
  expr {[info exists stock(resistance,$name)] ? $stock(resistance,$name) / $resistance_unit : 0.0}
}]
set resistance_share [expr {100 * [share_within $rows $targets $resistance 0.10]}]
puts [format "rc: resistance within 10%%: %.1f%% fitted, %.1f%% stock, %d of %d nets trimmed from the fit" \
  $resistance_share [expr {100 * [share_within $rows $targets $stock_resistance 0.10]}] $trimmed [llength $rows]]

# Length-weighted mean per um over signal and over clock nets, for estimates without a route
foreach type {signal clock} {
  set length 0.0
  set total_resistance 0.0
  set total_capacitance 0.0
  foreach sample $samples {
    if {[lindex $sample 2] ne $type} {
      continue
    }
    foreach value [lindex $sample 6] c $capacitance r [lrange $resistance 0 [llength $layer_names]-1] {
      set length [expr {$length + $value}]
      set total_capacitance [expr {$total_capacitance + $value * $c}]
      set total_resistance [expr {$total_resistance + $value * $r}]
    }
  }
  if {$length > 0} {
    set mean($type) [list [expr {$total_resistance / $length}] [expr {$total_capacitance / $length}]]
  }
}

# Write the fitted values for the layers that carry routes
set counts {}
foreach fit_level $levels {
  lappend counts "[llength [lsearch -all -index 0 $samples $fit_level]] nets of $fit_level"
}
set handle [open $output w]
puts $handle "# Generated by flow/scripts/rc_fit.tcl from run $run, do not edit"
puts $handle "# Fitted on [join $counts {, }] (routed over $length_limit um), global route against extraction with the kit's rules"
puts $handle [format "# The fit puts %.1f%% of them within 10%% on capacitance and %.1f%% on resistance" $capacitance_share $resistance_share]
puts $handle "# Per um and per via in the library's units. Source after the platform's set-up, which keeps the layers not listed."
foreach name $layer_names c $capacitance r [lrange $resistance 0 [llength $layer_names]-1] {
  if {$c > 0 && $r > 0} {
    puts $handle [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" \
      $name [expr {$r * $resistance_unit}] [expr {$c * $capacitance_unit}]]
  }
}
foreach name $cut_names r [lrange $resistance [llength $layer_names] end] {
  if {$r > 0} {
    puts $handle [format "set_layer_rc -via %s -resistance %.5E" $name [expr {$r * $resistance_unit}]]
  }
}
foreach type {signal clock} {
  if {[info exists mean($type)]} {
    lassign $mean($type) r c
    puts $handle [format "set_wire_rc -%s -resistance %.5E -capacitance %.5E" \
      $type [expr {$r * $resistance_unit}] [expr {$c * $capacitance_unit}]]
  }
}
close $handle
puts "rc: wrote $output"
