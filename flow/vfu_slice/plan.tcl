# Slice floorplan

# Outline and core in um
set plan(die) {0 0 291.60 69.12}
set plan(core) {1.08 1.08 290.52 68.04}
set plan(utilization) 0.48

# Macro views, typical only
set plan(macro_masters) {fakeram7_64x256 fakeram7_128x64}
set plan(macro_lefs) {}
set plan(macro_libs,slow) {}
foreach master $plan(macro_masters) {
  lappend plan(macro_lefs) [file join $tech(platform_dir) lef $master.lef]
  lappend plan(macro_libs,slow) [file join $tech(platform_dir) lib NLDM $master.lib]
}
set plan(macro_libs,fast) $plan(macro_libs,slow)
set plan(macro_libs,typ) $plan(macro_libs,slow)

# Clock the SRAMs ahead of the flops
set plan(early_clock_masters) $plan(macro_masters)

# Keep-out around every macro, in um
set plan(macro_halo) 2.0

# Macros by instance pattern, lower-left corner in um
#
# The queue runs east to west as two facing pairs, the low half of the beat nearest the east edge.
# Each pair holds bank 0 in MY and bank 1 in R0, so their M4 pins face across a channel that holds
# the write fan-out, the bank select and the merge input register. The write data pins of both banks
# of a pair lie on the same 256 M4 tracks. With a 14 um channel for the low pair, that channel held
# 2,300 cells at 73% of its free area after the tree (hold buffers of the beat inputs spilled into it
# from the east margin), and the router left 3,260 violations there after six iterations and 750 after
# seventeen (R14). The low pair's channel is therefore 20.5 um and the east margin 14.2 um, taken from
# the gap between the pairs and 6 um of the west logic; the high pair's channel, which routed, stays
# 14 um. Every x is a multiple of 0.054 um, and the moves are multiples of 0.432 um, so the pins
# keep their place on the M4 and M5 tracks.
set plan(macros) {
  {queue_low_bank0  {u_return_queue.*g_bank\[0\].*u_low}  fakeram7_64x256 MY 189.378 1.08}
  {queue_low_bank1  {u_return_queue.*g_bank\[1\].*u_low}  fakeram7_64x256 R0 243.108 1.08}
  {queue_high_bank0 {u_return_queue.*g_bank\[0\].*u_high} fakeram7_64x256 MY 108.216 1.08}
  {queue_high_bank1 {u_return_queue.*g_bank\[1\].*u_high} fakeram7_64x256 R0 155.466 1.08}
  {descriptor_low   {u_descriptor_cache.*u_low}            fakeram7_128x64 MY 11.988 10.80}
  {descriptor_high  {u_descriptor_cache.*u_high}           fakeram7_128x64 MY 11.988 36.45}
}

# Regions of lower cell density, in um and percent
#
# Every east-west wire between the queue and the crossbar that does not cross the macros on M6 runs
# through the strip above the queue, where global route overflowed with the cells at full density.
# The two channels between the facing macros take every macro pin's wire on M4 and M5, so global
# placement leaves them room as well.
set plan(sparse_regions) {
  {108.0 50.0 279.0 68.04 50}
  {141.5 1.08 155.5 50.0 50}
  {222.6 1.08 243.1 50.0 50}
}

# Pins by interface, edge, layer and span in um, listed from the span's start
set plan(pins) {
  {merge     east  M4 33.40 35.90 {beat_valid beat_fill beat_slot merge_valid merge_bypass merge_slot merge_fetch}}
  {beat      east  M4  1.60 33.20 {beat_data[255:0]}}
  {beat      east  M4 36.10 67.60 {beat_data[511:256]}}
  {writeback west  M4  1.60 31.00 {wbout_data wbout_mask}}
  {control   west  M4 31.30 35.00 {rst_n scan_en scan_in scan_out wbcmd_valid wbcmd_fetch wbcmd_component}}
  {dispatch  west  M4 35.30 67.60 {disp_valid disp_fetch disp_entry disp_offset disp_active disp_index}}
  {address   north M5 20.00 105.00 {addr_valid addr_live addr_straddle addr_line addr_same addr_next}}
  {notice    north M5 107.00 125.00 {notice_valid notice_fetch notice_tag notice_parts}}
  {clock     north M5 144.00 148.00 {clk}}
}

# Scan chains: first chain number, count and clock
set plan(chains) {0 4 clk}

# Power grid
set plan(rails) {M1 M2}
set plan(straps) {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set plan(connects) {{M1 M2} {M2 M5} {M5 M6}}
set plan(macro_connects) {{M4 M5}}
set plan(supply_pins) M6
set plan(cut_pitch) {
  {M1 M2} {}
  {M2 M5} {}
  {M5 M6} {}
  {M4 M5} {}
}
