# Slice views for the top, one corner a session
source [file join [file dirname [info script]] load.tcl]

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set views [file join $build abstract]
file mkdir $views

# Read the placed slice with one corner's libraries
read_db [file join $build 3_place.odb]
read_timing $corner

# Read the SDC without its driving cells, because the model would count the clock port's driver into every arc
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Estimate the wires as the stages do, and keep source latency out of the model
source $tech(set_rc)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the timing view, and the abstract in the slow session
write_timing_model -library_name ${level}_$corner -cell_name $level [file join $views ${level}_$corner.lib]
puts "stage: wrote [file join $views ${level}_$corner.lib]"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
  puts "stage: wrote [file join $views $level.lef]"
}
