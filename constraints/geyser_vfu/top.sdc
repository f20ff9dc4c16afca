# Geyser-VFU top constraints

# Core and ring clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
source [file join [file dirname [info script]] .. variation.sdc]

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
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Budgets in ps; scan ports, and every port in scan shift, take the scan share of their period
set scan_share 0.3
set budget [dict create operand_in 450 operand_out 500 writeback_out 500 request_out 500 request_in 550 \
  return_in 550 return_out 500 ring_in 2000 ring_out 2000]
if {$mode eq "scan_shift"} {
  dict for {name value} $budget {
    dict set budget $name [expr {$scan_share * $core_period}]
  }
}

# Operand port
set operand_inputs [get_ports {op_valid op_instr[*] op_index[*]}]
set_input_delay {*}$core_outside -max [dict get $budget operand_in] $operand_inputs
set_input_delay {*}$core_outside -min 0 $operand_inputs
set_output_delay {*}$core_outside -max [dict get $budget operand_out] [get_ports op_ready]
set_output_delay {*}$core_outside -min 0 [get_ports op_ready]

# Writeback port
set writeback_outputs [get_ports {wb_valid wb_mask[*] wb_dest[*] wb_data[*]}]
set_output_delay {*}$core_outside -max [dict get $budget writeback_out] $writeback_outputs
set_output_delay {*}$core_outside -min 0 $writeback_outputs

# L1 request
set request_outputs [get_ports {l1req_valid l1req_addr[*] l1req_tag[*]}]
set_output_delay {*}$core_outside -max [dict get $budget request_out] $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs
set_input_delay {*}$core_outside -max [dict get $budget request_in] [get_ports l1req_ready]
set_input_delay {*}$core_outside -min 0 [get_ports l1req_ready]

# L1 return
set return_inputs [get_ports {l1rsp_valid l1rsp_tag[*] l1rsp_data[*]}]
set_input_delay {*}$core_outside -max [dict get $budget return_in] $return_inputs
set_input_delay {*}$core_outside -min 0 $return_inputs
set_output_delay {*}$core_outside -max [dict get $budget return_out] [get_ports l1rsp_credit]
set_output_delay {*}$core_outside -min 0 [get_ports l1rsp_credit]

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [dict get $budget ring_in] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [dict get $budget ring_out] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan chains 0 to 38 on clk, chain 39 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan [expr {$scan_share * $core_period}]
set ring_scan [expr {$scan_share * $ring_period}]
set_input_delay {*}$core_outside -max $core_scan [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max $ring_scan [get_ports {scan_in[39]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$ring_outside -max $ring_scan [get_ports {scan_out[39]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[39]}]

# Scan enable in the flow
# The tester changes scan_en only at an edge of the 100 MHz shift clock, so bound its paths to one
# shift period rather than one functional period. The sign-off modes hold it constant.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
}

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n are asynchronous and meet only their synchronisers. Bound each wire to one
# core period so that the reset is seen within a cycle, and leave hold to the synchronisers. The
# input delays above only give the synchronisers a clocked start, so that no endpoint is unconstrained.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring crossing
# The ring side raises its request with the access held (kind, register, data), and the core side
# raises its acknowledge with the read data held. Each side acts on the other's registers only behind
# its synchroniser of the request or acknowledge, so bound these paths to one core period, which lets
# the held values settle before the synchronised handshake is seen, and leave hold to the handshake.
set ring_launch [get_cells {u_ring_crossing.request* u_ring_crossing.access_*}]
set core_launch [get_cells {u_ring_crossing.acknowledge* u_ring_crossing.read_hold*}]
set_max_delay -ignore_clock_latency $core_period -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
