# Slice views for the top, one corner a session
source [file join [file dirname [info script]] load.tcl]

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set views [file join $build abstract]
file mkdir $views

# Read the slice with one corner's libraries: the routed database with its extracted parasitics
# and built tree, or the placed one with estimated wires and ideal clocks
set stage 3_place
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_db [file join $build $stage.odb]
read_timing $corner
if {$stage eq "6_final"} {
  read_parasitics [file join $build 6_final.spef]
  set clock_tree_built 1
}

# Read the SDC without its driving cells, because the model would count the clock port's driver
# into every arc. Once the tree is built, the port budgets count from its mean arrival.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
} else {
  source $tech(set_rc)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Keep source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the timing view, and the abstract in the slow session
write_timing_model -library_name ${level}_$corner -cell_name $level [file join $views ${level}_$corner.lib]
puts "stage: wrote [file join $views ${level}_$corner.lib]"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
  puts "stage: wrote [file join $views $level.lef]"
}
