# Floorplan
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Read the kit and the netlist
read_physical
read_timing slow
read_verilog [file join $build 1_synth.v]
link_design $level
read_constraints
report_cell_kinds synth

# Size the die and lay the rows and tracks
initialize_floorplan -die_area $plan(die) -core_area $plan(core) -site $tech(site)
source $tech(make_tracks)

# Drop synthesis buffers and split tie cells
remove_buffers
foreach cell [list $tech(tie_low) $tech(tie_high)] {
  lassign $cell name port
  set library [get_name [get_property [lindex [get_lib_cells */$name] 0] library]]
  repair_tie_fanout -separation 5 $library/$name/$port
}

# Swap in scan flops
swap_scan_flops
check_constraints floorplan
report_cell_kinds floorplan

save_stage 2_floorplan
