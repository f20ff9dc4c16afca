# Geyser-VFU slice constraints

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
source [file join [file dirname [info script]] .. variation.sdc]

# Derate the SRAMs twice as much, because their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_*]

# Scan enable
if {$mode eq "func"} {
  # Hold scan_en low so that the functional mode times capture paths alone
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan_shift"} {
  # Hold scan_en high so that the shift mode times the chains alone
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Give the top 70% of every cycle that crosses the slice edge
set top_share [expr {0.7 * $core_period}]

# Hold budget: the top launches the functional inputs from registers, whose minimum
# clock-to-output is 24.8 ps at the fast corner at best (see the constraints document)
set top_min 20

# Reset
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Dispatch, west edge
set dispatch_inputs [get_ports {disp_valid disp_fetch[*] disp_entry[*] disp_offset[*] disp_active[*] disp_index[*]}]
set_input_delay {*}$outside -max $top_share $dispatch_inputs
set_input_delay {*}$outside -min $top_min $dispatch_inputs

# Lane addresses, north edge
set address_outputs [get_ports {addr_valid addr_live[*] addr_straddle[*] addr_line[*] addr_same[*] addr_next[*]}]
set_output_delay {*}$outside -max $top_share $address_outputs
set_output_delay {*}$outside -min 0 $address_outputs

# Request notices, north edge
set notice_inputs [get_ports {notice_valid notice_fetch[*] notice_tag[*] notice_parts[*]}]
set_input_delay {*}$outside -max $top_share $notice_inputs
set_input_delay {*}$outside -min $top_min $notice_inputs

# Beats and merge commands, east edge
set beat_inputs [get_ports {beat_valid beat_fill beat_slot[*] beat_data[*]}]
set merge_inputs [get_ports {merge_valid merge_bypass merge_slot[*] merge_fetch[*]}]
set_input_delay {*}$outside -max $top_share $beat_inputs
set_input_delay {*}$outside -min $top_min $beat_inputs
set_input_delay {*}$outside -max $top_share $merge_inputs
set_input_delay {*}$outside -min $top_min $merge_inputs

# Clock gate enables: these inputs open the input registers' clock gates, whose clocks run up to
# 180 ps ahead of the mean flop arrival, so the top takes 55% of their cycle (see the constraints
# document)
set enable_share [expr {0.55 * $core_period}]
set enable_inputs [get_ports {disp_valid beat_valid beat_fill merge_bypass}]
set_input_delay {*}$outside -max $enable_share $enable_inputs

# Writeback command and results, west edge
set command_inputs [get_ports {wbcmd_valid wbcmd_fetch[*] wbcmd_component[*]}]
set result_outputs [get_ports {wbout_mask[*] wbout_data[*]}]
set_input_delay {*}$outside -max $top_share $command_inputs
set_input_delay {*}$outside -min $top_min $command_inputs
set_output_delay {*}$outside -max $top_share $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan chains
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable in the flow
# The tester changes scan_en only at an edge of the 100 MHz shift clock, so bound its paths to one
# shift period rather than one functional period. The sign-off modes hold it constant.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
}
