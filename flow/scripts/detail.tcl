# Detailed placement and placement checks
source [file join [file dirname [info script]] load.tcl]
load_stage 3_repair

# Legalise and check the placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_timing_summary legalised

# Repair setup again on the legal placement, since legalisation moves the cells that the repair
# stage sized and buffered on the global placement, then legalise what the repair added
repair_timing -setup -setup_margin $margin(place) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Stop on untimed endpoints, illegal macros and unconnected supply pins
check_constraints place
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file place_pdn_$net.rpt]
}

# Report cells, the fast-Vt share, utilization and timing
set counts [report_cell_kinds place]
set share [expr {double([dict get $counts fast_vt]) / [dict get $counts instances]}]
puts [format "cells: %sVT share %.1f%% of instances, limit %.0f%%" $tech(vt_fast) [expr {100 * $share}] [expr {100 * $tech(vt_fast_limit)}]]
set row_area 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "utilization: %.1f%% (%.0f um2 of cells over %.0f um2 of rows)" [expr {100 * $cell_area / $row_area}] $cell_area $row_area]
report_design_area
report_timing_summary place

# Save a picture of the placed level
save_image -resolution [expr {[microns [[[ord::get_db_block] getDieArea] dx]] / 2000.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} [report_file $level.place.png]

save_stage 3_place
