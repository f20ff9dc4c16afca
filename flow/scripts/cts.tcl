# Repair after the clock tree
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] hold.tcl]

# Count the port budgets from the built tree, at both corners
set clock_tree_built 1
load_stage 4_tree {slow fast}
estimate_parasitics -placement
report_timing_summary cts_tree

# Repair the slew of the nets that the tree builder's clock-gate clones left unbuffered, on a level
# whose plan asks for it. At the top the clones of the fetch table's gates hung on one enable net
# across the die, with 647 ps of slew at their enables (R15).
if {[info exists plan(cts_repair_design)] && $plan(cts_repair_design)} {
  repair_design
  report_cell_kinds cts_design
}

# Repair setup with the stage margin
repair_timing -setup -setup_margin $margin(cts) -repair_tns 100
report_cell_kinds cts_setup

# Repair hold at both corners
repair_hold_sparing_setup $margin(cts) 0
report_cell_kinds cts_hold

# Legalise and check. The hold buffers of the east inputs overfill the margin beside the beat
# registers, so let the legaliser move cells up to 60 um along the rows.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {60 10}
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > [report_file cts.skew.rpt]
report_timing_summary cts

# Save a picture of the level with its tree and hold buffers
save_image -resolution [expr {[microns [[[ord::get_db_block] getDieArea] dx]] / 2000.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} [report_file $level.cts.png]

save_stage 4_cts
