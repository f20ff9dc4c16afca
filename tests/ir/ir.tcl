# Static IR drop of one level

set project $::env(PROJECT)
set level $::env(LEVEL)
set report $::env(IR_REPORT)
set work [file dirname $report]
file mkdir $work
set_thread_count 2

foreach name {IR_SETUP IR_ODB} {
  if {![file exists $::env($name)]} {
    error "ir: $name names $::env($name), which does not exist"
  }
}
source $::env(IR_SETUP)
source [file join $project flow $level plan.tcl]

# Defaults, which a case file may replace
#
# The sign-off power check takes its activity from the workload run on the final netlist. Without
# that run's power report (IR_POWER_TSV), every input toggles 0.1 times a cycle at 50% duty (OpenSTA's
# own default), and the activity is propagated through the logic.
set ir(activity) 0.1
set ir(duty) 0.5
set ir(macro_mw) {fakeram7_64x256 2.5 fakeram7_128x64 1.5}
set ir(feeds) [dict create]
if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
  puts "ir: case $::env(IR_CASE)"
  source $::env(IR_CASE)
}

# Stop where the sign-off configuration names feed points, which this script does not read
set handle [open [file join $project signoff $level.toml]]
set config [read $handle]
close $handle
if {[regexp -line {^\s*(power\.)?sources\.|^\s*\[power\.sources\]} $config]} {
  error "ir: signoff/$level.toml names power sources, which this script does not read"
}

# With a sign-off run's power report (IR_POWER_TSV), the session reads the database alone, as
# sign-off's own drop analysis does, and takes each instance's power from the report. With the same
# powers, grid and feeds, PSM reads about three times the drop in a session that has read the
# Liberty, the SDC and the SPEF: 11.3 mV against 3.33 mV on R18's final slice, in sign-off's own
# script with those files read and without (R22); the cause has not been found.
set use_tsv [expr {[info exists ::env(IR_POWER_TSV)] && $::env(IR_POWER_TSV) ne ""}]

# Load the level at the typical corner, where sign-off reads power
read_db $::env(IR_ODB)
source $tech(liberty_messages)
set macro_libs $plan(macro_libs,typ)
if {[info exists ::env(IR_MACRO_LIBS)] && $::env(IR_MACRO_LIBS) ne ""} {
  set macro_libs $::env(IR_MACRO_LIBS)
}
foreach lib [concat $tech(typ_libs) $tech(typ_driver_libs) $macro_libs] {
  if {![file exists $lib]} {
    error "ir: no Liberty $lib"
  }
  if {!$use_tsv} {
    read_liberty $lib
  }
}
if {$use_tsv} {
  puts "ir: $level from $::env(IR_ODB), no Liberty read"
} else {
  puts "ir: $level from $::env(IR_ODB), macros by $macro_libs"
}

# The supply voltage of the typical corner, from its first library's voltage map
proc typical_supply {lib} {
  set handle [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $text -> volts]} {
    error "ir: no VDD voltage map in $lib"
  }
  return $volts
}

# Connect the supply pins of cells added after the grid. A placed database leaves the repair buffers
# open, and PSM silently drops the power of a cell on no supply net.
proc open_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
set open_pins [open_supply_pins]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
if {[open_supply_pins] > 0} {
  error "ir: [open_supply_pins] supply pins on no net"
}
puts "ir: $open_pins open supply pins connected in this session"

# Give M8 and M9 resistance in kohm/um, because the platform leaves them at none (PSM-0021)
set extra_rc {M8 8.4e-3 M9 8.9e-3}
if {!$use_tsv} {
  source $tech(set_rc)
  dict for {layer kohm} $extra_rc {
    set_layer_rc -layer $layer -resistance $kohm
  }
} else {
  # Without Liberty there are no command units for set_layer_rc. Give the database's layers the same
  # resistance per square (the platform's per-micron figure at the layer's width) and its cuts the
  # same per cut, as sign-off sets the database's layers.
  set handle [open $tech(set_rc)]
  set rules [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name kohm]} {
      dict set rules $name [list $kind $kohm]
    }
  }
  close $handle
  dict for {layer kohm} $extra_rc {
    dict set rules $layer [list layer $kohm]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name rule} $rules {
    lassign $rule kind kohm
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "ir: $tech(set_rc) names $name, which the technology lacks"
    }
    if {$kind eq "layer"} {
      $layer setResistance [expr {$kohm * 1e3 * [$layer getWidth] / double($dbu)}]
    } else {
      $layer setResistance [expr {$kohm * 1e3}]
    }
  }
  if {![dict exists $rules M1] || ![dict exists $rules V1]} {
    error "ir: no resistance for M1 or V1 in $tech(set_rc)"
  }
  puts "ir: resistance of [dict size $rules] layers and cuts set in the database"
}

# Read the functional mode, which the sign-off power check uses too, and estimate the cells' power
set placed_only [expr {$::env(IR_SPEF) eq ""}]
if {$use_tsv} {
  set volts [typical_supply [lindex $tech(typ_libs) 0]]
  set_pdnsim_net_voltage -net VDD -voltage $volts
  set_pdnsim_net_voltage -net VSS -voltage 0
  puts "ir: supply $volts V from [file tail [lindex $tech(typ_libs) 0]]"
} else {
  set ::clock_tree_built [expr {!$placed_only}]
  read_sdc [file join $project constraints $level func.sdc]
  if {$placed_only} {
    estimate_parasitics -placement
    puts "ir: no SPEF, so wires are estimated from placement and clocks are ideal"
  } else {
    set_propagated_clock [all_clocks]
    read_spef $::env(IR_SPEF)
  }
  set_power_activity -input -activity $ir(activity) -duty $ir(duty)
  puts "ir: input activity $ir(activity) at duty $ir(duty)"
  tee -file [file join $work $level.power.rpt] {report_power -digits 4}
}

# Or take each instance's power from a sign-off run's power/instances.tsv, which holds the power of
# the workload on the final netlist, the figure that sign-off's own drop analysis loads. A line that
# is not an instance of this block with its cell and a power in W stops the script.
set tsv_watts [dict create]
if {$use_tsv} {
  set tsv $::env(IR_POWER_TSV)
  if {![file exists $tsv]} {
    error "ir: no power report $tsv"
  }
  set handle [open $tsv]
  set rows [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  if {[lindex $rows 0] ne $header} {
    error "ir: $tsv does not start with the header of a sign-off power report"
  }
  set block [ord::get_db_block]
  set total 0.0
  foreach row [lrange $rows 1 end] {
    set fields [split $row "\t"]
    lassign $fields name cell - - - watts
    if {[llength $fields] != 6 || ![string is double -strict $watts] || $watts < 0} {
      error "ir: unread line '$row' in $tsv"
    }
    # The database escapes the brackets of a register's name, which the report leaves bare
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "ir: $tsv names $name, which is not in $::env(IR_ODB)"
    }
    if {[[$inst getMaster] getName] ne $cell} {
      error "ir: $tsv gives $name as $cell, the database as [[$inst getMaster] getName]"
    }
    dict set tsv_watts [$inst getName] $watts
    if {![[$inst getMaster] isBlock]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
    set total [expr {$total + $watts}]
  }
  # Every cell that draws current must have a line
  set missing 0
  foreach inst [$block getInsts] {
    if {![dict exists $tsv_watts [$inst getName]] && ![[$inst getMaster] isBlock]
        && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr missing
    }
  }
  if {$missing > 0} {
    error "ir: $missing cells of $::env(IR_ODB) have no line in $tsv"
  }
  puts [format "ir: power of %d instances from %s, %.2f mW" [dict size $tsv_watts] $tsv [expr {$total * 1e3}]]
}

# Load each macro with its power, and each slice with the power from its own run
set block [ord::get_db_block]
set slice_mw ""
if {$level eq "geyser_vfu"} {
  if {![file exists $::env(IR_SLICE_REPORT)]} {
    error "ir: no slice report $::env(IR_SLICE_REPORT)"
  }
  set handle [open $::env(IR_SLICE_REPORT)]
  if {![regexp -line {^power_mw (\S+)$} [read $handle] -> slice_mw]} {
    error "ir: no power_mw in $::env(IR_SLICE_REPORT)"
  }
  close $handle
  dict set ir(macro_mw) vfu_slice $slice_mw
}
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $ir(macro_mw) $master]} {
    error "ir: no power for macro [$inst getName] ($master)"
  }
  # A macro draws the specification's figure on top of its power in the sign-off run, as sign-off
  # adds it
  set watts [expr {[dict get $ir(macro_mw) $master] * 1e-3}]
  if {[dict exists $tsv_watts [$inst getName]]} {
    set watts [expr {$watts + [dict get $tsv_watts [$inst getName]]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr macros
}
puts "ir: $macros macros loaded with [dict get $ir(macro_mw)] mW"

# Vias from a top database's M7 straps down to a slice's M6 pins, in the slice's coordinates
proc slice_vias {block net_name slice} {
  set box [$slice getBBox]
  lassign [$slice getOrigin] x_origin y_origin
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6"} {
        lappend vias [list [expr {[$shape xMin] - $x_origin}] [expr {[$shape yMin] - $y_origin}] \
          [expr {[$shape xMax] - $x_origin}] [expr {[$shape yMax] - $y_origin}]]
      }
    }
  }
  return $vias
}

# Attach each slice's current where the top's vias land on its pins. PSM otherwise ties a macro's
# current to the middle of each pin shape, and 13 mA then crosses up to 11 um of M6 pin to reach a
# via, which reads as 60 mV of drop that no slice has. The added pin shapes live in this session only.
if {$level eq "geyser_vfu"} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vfu_slice"} {
      lappend slices [$inst getName]
    }
  }
  if {[llength $slices] != 8} {
    error "ir: [llength $slices] slices in the top, not 8"
  }
  set master [[$block findInst [lindex $slices 0]] getMaster]
  foreach net {VDD VSS} {
    set shapes {}
    foreach name $slices {
      foreach via [slice_vias $block $net [$block findInst $name]] {
        if {$via ni $shapes} {
          lappend shapes $via
        }
      }
    }
    if {[llength $shapes] == 0} {
      error "ir: no $net vias reach the slices' pins"
    }
    set mpin [odb::dbMPin_create [$master findMTerm $net]]
    foreach shape $shapes {
      odb::dbBox_create $mpin $m6 {*}$shape
    }
    puts "ir: slices take their $net current at [llength $shapes] vias each"
  }
}

# Analyze one net and return its supply, worst drop in V and total power in W
proc analyze {net label} {
  global work level
  set voltages [file join $work $level.$label.$net.csv]
  tee -variable log [list analyze_power_grid -net $net -source_type FULL -voltage_file $voltages -error_file [file join $work $level.$label.$net.rpt]]
  set figures {}
  foreach {key pattern} {supply {Supply voltage\s*:\s*(\S+) V} drop {Worstcase IR drop\s*:\s*(\S+) V} power {Total power\s*:\s*(\S+) W}} {
    if {![regexp $pattern $log -> value] || ![string is double -strict $value]} {
      error "ir: no '$key' in the PSM report of $net"
    }
    dict set figures $key $value
  }
  dict set figures voltages $voltages
  return $figures
}

# Worst voltage on the slices' pins in a voltage file: least on a supply, most on a ground
proc slice_worst {file net} {
  set worst ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set fields [split $line ,]
    if {![string match u_slice_* [lindex $fields 0]]} {
      continue
    }
    set volts [lindex $fields 5]
    if {$worst eq "" || ($net eq "VDD" && $volts < $worst) || ($net eq "VSS" && $volts > $worst)} {
      set worst $volts
    }
  }
  close $handle
  if {$worst eq ""} {
    error "ir: no slice pins in $file"
  }
  return $worst
}

# Replace a block's supply pins by feed rectangles, given in um or in database units
proc set_feeds {net rectangles units} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach rectangle $rectangles {
    lassign $rectangle layer x0 y0 x1 y1
    if {$units eq "um"} {
      lassign [lmap value [list $x0 $y0 $x1 $y1] {dbu $value}] x0 y0 x1 y1
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  }
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Drop of the level alone, fed over its own supply pins
set lines [list "level $level" "database $::env(IR_ODB)" "placed_only $placed_only"]
set supply ""
foreach net {VDD VSS} {
  set figures [analyze $net own]
  if {$net eq "VDD"} {
    set supply [dict get $figures supply]
    lappend lines "supply_v [format %.3f $supply]" "power_mw [format %.2f [expr {[dict get $figures power] * 1e3}]]"
  }
  set drop [dict get $figures drop]
  lappend lines [format "own_%s_mv %.2f" $net [expr {$drop * 1e3}]]
  lappend lines [format "own_%s_pct %.3f" $net [expr {100 * $drop / $supply}]]
  puts [format "ir: %s %s fed over its pins: worst drop %.2f mV, %.3f%% of %.2f V" $level $net \
    [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $supply]
  if {$level eq "geyser_vfu"} {
    set volts [slice_worst [dict get $figures voltages] $net]
    set at_slices [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    lappend lines [format "at_slices_%s_mv %.2f" $net [expr {$at_slices * 1e3}]]
    puts [format "ir: %s %s at the slices' pins: %.2f mV" $level $net [expr {$at_slices * 1e3}]]
  }
}

# Drop of the slice fed where the top's vias land on its pins, which adds to the top's drop
if {$level eq "vfu_slice"} {
  set source ""
  if {[dict size $ir(feeds)] > 0} {
    set source "the case's feeds"
  } elseif {[info exists ::env(IR_TOP_ODB)] && $::env(IR_TOP_ODB) ne ""} {
    if {![file exists $::env(IR_TOP_ODB)]} {
      error "ir: no top database $::env(IR_TOP_ODB)"
    }
    set top [odb::dbDatabase_create]
    odb::read_db $top $::env(IR_TOP_ODB)
    set top_block [[$top getChip] getBlock]
    set slice [$top_block findInst u_slice_0]
    if {$slice eq "NULL"} {
      error "ir: no u_slice_0 in $::env(IR_TOP_ODB)"
    }
    foreach net {VDD VSS} {
      set vias($net) [slice_vias $top_block $net $slice]
    }
    odb::dbDatabase_destroy $top
    set source "the top's vias in $::env(IR_TOP_ODB)"
  }
  if {$source ne ""} {
    lappend lines "in_place_source $source"
    foreach net {VDD VSS} {
      if {[dict size $ir(feeds)] > 0} {
        set_feeds $net [dict get $ir(feeds) $net] um
      } else {
        if {[llength $vias($net)] == 0} {
          error "ir: no $net vias of the top reach the slice"
        }
        set_feeds $net [lmap via $vias($net) {linsert $via 0 M6}] dbu
      }
      set figures [analyze $net in_place]
      set drop [dict get $figures drop]
      lappend lines [format "in_place_%s_mv %.2f" $net [expr {$drop * 1e3}]]
      lappend lines [format "in_place_%s_pct %.3f" $net [expr {100 * $drop / $supply}]]
      puts [format "ir: %s %s fed from %s: worst drop %.2f mV, %.3f%%" $level $net $source \
        [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]
    }
  } else {
    puts "ir: no top database, so the slice has no drop in place"
  }
}

# Write the level's figures
set handle [open $report w]
puts $handle "# Generated by tests/ir/ir.tcl"
puts $handle [join $lines "\n"]
close $handle
puts "ir: wrote $report"
