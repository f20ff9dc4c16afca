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
