# Electrical and timing repair
source [file join [file dirname [info script]] load.tcl]
load_stage 3_global

# Drop the buffers that timing-driven placement kept, so that high-fanout nets such as scan_en
# are rebuilt as trees under the fanout limit rather than as the placer's slew chains
remove_buffers
estimate_parasitics -placement

# Give every port that switches a buffer of its own, so that the top meets one known load and driver
# at each pin (run R14's sign-off found four clock-gate enable inputs and the scan outputs without)
buffer_ports -inputs -outputs -buffer_cell $tech(port_buffer)
set unbuffered [unbuffered_ports]
puts "pins: [llength $unbuffered] ports meet logic with no buffer between"
if {[llength $unbuffered] > 0} {
  error "pins: ports without a buffer: [lrange $unbuffered 0 9]"
}

# Repair slew, capacitance and fanout in the primary Vt
set_dont_use [get_lib_cells *_ASAP7_75t_$tech(vt_fast)]
set_max_fanout $place(max_fanout) [current_design]
repair_design -max_wire_length $place(max_wire_length) -verbose
report_cell_kinds repair_design

# Repair setup with the stage margin, the fast Vt now allowed within the platform's don't-use list
unset_dont_use [get_lib_cells *_ASAP7_75t_$tech(vt_fast)]
set_dont_use $tech(dont_use)
repair_timing -setup -setup_margin $margin(place) -repair_tns 100 -verbose
report_cell_kinds repair_timing
report_timing_summary repair

save_stage 3_repair
