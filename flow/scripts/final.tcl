# Fill, extraction and the final views
source [file join [file dirname [info script]] load.tcl]
set clock_tree_built 1
load_stage 5_eco {slow fast}

# Fill the rows
filler_placement $tech(fill_cells)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file final_pdn_$net.rpt]
}
report_cell_kinds final
set unbuffered [unbuffered_ports]
puts "pins: [llength $unbuffered] ports meet logic with no buffer between: [lrange $unbuffered 0 9]"
report_design_area

# Put back each covered macro's own abstract: the level read a copy of its LEF without the cover
# layer's obstruction and drew the cover as a block obstruction instead (plan macro_cover_layer).
# The final database then holds the master of the macro's own LEF, with which sign-off compares
# the layout, and no block obstruction over the macros.
if {[info exists plan(macro_cover_layer)]} {
  set block [ord::get_db_block]
  set cover [[ord::get_db_tech] findLayer $plan(macro_cover_layer)]
  set masters [dict create]
  foreach lef $plan(macro_lefs) {
    read_lef $lef
    set lib [[ord::get_db] findLib [file rootname [file tail $lef]]]
    if {$lib eq "NULL"} {
      error "macros: reading $lef gave no library of its name"
    }
    foreach master [$lib getMasters] {
      dict set masters [$master getName] $master
    }
  }
  set boxes {}
  set restored 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $plan(macro_masters)} {
      continue
    }
    if {![dict exists $masters $name]} {
      error "macros: no LEF of $plan(macro_lefs) holds $name"
    }
    if {![$inst swapMaster [dict get $masters $name]]} {
      error "macros: [$inst getName] could not take the master of its own LEF"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr restored
  }
  # Remove the route view's masters, which no instance uses now, so that each name has one master
  foreach lib [[ord::get_db] getLibs] {
    if {[string match *.route [$lib getName]]} {
      foreach master [$lib getMasters] {
        if {[$master getName] in $plan(macro_masters)} {
          odb::dbMaster_destroy $master
        }
      }
    }
  }
  foreach name $plan(macro_masters) {
    set found [llength [lmap lib [[ord::get_db] getLibs] {expr {[$lib findMaster $name] eq "NULL" ? [continue] : 1}}]]
    if {$found != 1} {
      error "macros: $found masters named $name after the route views were removed"
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $cover
        && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != $restored} {
    error "macros: $restored macros took their own LEF's master, but $removed covers were removed"
  }
  puts "macros: $restored macros hold their own LEF's master again, $removed $plan(macro_cover_layer) covers removed"
}

# Remove the edge blocks that the grid stage drew beside the macros for the router
set edge_boxes [macro_edge_boxes]
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $edge_boxes} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $edge_boxes]} {
  error "macros: [llength $edge_boxes] edge blocks expected, $removed found and removed"
}
if {$removed > 0} {
  puts "macros: $removed edge blocks removed"
}

# Write the database and its netlist, DEF and SDC, leaving the cells without timing out of the netlist
save_stage 6_final
write_def [file join $build 6_final.def]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $build 6_final.v]
write_sdc [file join $build 6_final.sdc]

# Extract with the kit's rules and time every corner on the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef [file join $build 6_final.spef]
read_parasitics [file join $build 6_final.spef]
report_timing_summary final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final.electrical.rpt]

# Save a picture of the layout
save_image -resolution [expr {[microns [[[ord::get_db_block] getDieArea] dx]] / 2000.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} [report_file $level.final.png]
puts "stage: wrote the netlist, DEF, SDC and SPEF beside [file join $build 6_final.odb]"
