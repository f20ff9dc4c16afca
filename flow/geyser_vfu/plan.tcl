# Top floorplan

# Outline in um: the slice column between two strips, twice as tall as wide
set slice_width 291.60
set slice_height 69.12
set channel 11.88
set strip 19.98
set edge_margin 13.50
set width [expr {$strip + $slice_width + $strip}]
set height [expr {2 * $width}]
set plan(die) [list 0 0 $width $height]
set plan(core) [list 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]]

# Slice views from the placed slice
set views $::env(SLICE_VIEWS)
set plan(macro_masters) {vfu_slice}
set plan(macro_lefs) [list [file join $views vfu_slice.lef]]
foreach corner {slow fast typ} {
  set plan(macro_libs,$corner) [list [file join $views vfu_slice_$corner.lib]]
}
set plan(macro_gds) [list [file join [file dirname $views] 6_final.gds]]

# The slices' M6 cover as a block obstruction rather than in their LEF, so that the global router
# leaves M7 open above them. From the LEF, it closed M7 over every slice as well, and all the top's
# wires between the channels ran through the strips and over the slices on blocked layers (overflow
# 263,837 on R15's placed top, 181,496 of it on M3).
set plan(macro_cover_layer) M6

# Routing blocks beside the slices' east and west edges, as {layer inside outside} in um, which the
# grid stage draws and the final stage removes. The global router's cells are 0.57 um wide, and the
# cell that holds a slice's edge pin lies mostly inside the slice, so global route took the pins'
# nets up to M5, M6 and M7 in that cell (161 guides on M5 and M6 straddled slice 3's edges), and the
# detailed router put those via stacks on the pins, inside the slices' M5 obstruction and M6 cover:
# 521 of the 531 markers that the route left with the grid's stacks narrowed lie at the slices' east
# and west edges (run R21). Obstructing the slices' cut layers in their route view did not move them.
# With M5 and M6 blocked for 1 um outside those edges and M7 for 1 um either side, no M5 or M6 guide
# straddles slice 3's edges, and the pins' nets leave along M4 and go up outside (run R21).
set plan(macro_edge_blocks) {{M5 0 1.0} {M6 0 1.0} {M7 1.0 1.0}}

# Clock the slices ahead of the top's registers by the slices' own insertion delay, which their
# slow views give as 330 to 518 ps (mean flop arrival 498.7 ps in the slice's clock report, R18),
# from a tree of their own that starts beside the clock port. The tree stage sets the lead on
# estimated wires, and on R19's extracted final layout each slice led by 28.5 to 86.7 ps more than
# at its tree stage (mean 56 ps): the slices' trunk, routed on M6 and M7, came out 54 ps faster than
# its M5 estimate, and the top's flops 33 ps later. The window is therefore 56 ps below the slices'
# insertion, so that after routing they lead by about that insertion. On the same placement the tree
# stage then needed 1,665 fewer hold cells, and global route read -38.0 ps after repair against
# -77.7 ps (run R20, outside make). The tree stage set the leads at the top of that window (461.6
# to 483.8 ps), and on R20's route with the grid's stacks narrowed they came out at 495.1 to 559.1 ps
# (mean 527.0 ps, 28 ps over the slices' insertion; slices 0 and 1 over the final limit of 540 ps),
# with hold at -83.1 ps from slice 0's addr_line outputs into the coalescer (run R21, trial Y). The
# window is therefore 25 ps lower again.
set plan(early_clock_masters) {vfu_slice}
set plan(early_clock_lead) {390 460}
set plan(early_clock_tree) clk

# Spread of the core clock's flops that the tree stage trims to, in ps at the slow corner. The tree
# builder left them over 255 ps (trial tree of R18), against the clock report's 100 ps; the window
# leaves 30 ps for routing.
set plan(clock_skew_window) {clk 70}

# Gate a branch at its leaves where its flops arrive 200 ps or more after the gate's clock pin (see
# the tree stage). On R26's tree the gates of the coalescer's lines, the operand registers and the
# writeback outputs lay 312 to 421 ps above their flops, and the L1 return's data gate 141 ps.
set plan(leaf_gate_depth) 200

# Flops clocked ahead of the tree, as {instance pattern, least and most lead over the mean flop
# arrival in ps}. The core reset synchroniser's output register drives the synchronous resets of the
# top's registers and the coalescer's line gate enables all over the die; from the mean arrival its
# paths missed by up to 92 ps at global route (to l1req_valid, run R26). Its input comes from the
# synchroniser's first stage beside it, which the lead leaves with 750 ps or more.
set plan(early_clock_flops) {{u_reset.u_core_sync.q* 170 230}}

# Keep hold repair off the nets of paths within 150 ps of the stage's setup margin (see the hold
# script): its delay cells on the stems of the reset synchroniser's output, op_valid and l1rsp_valid
# cost the top 13.5 ns of setup TNS after the tree (run R27, trial B)
set plan(hold_spares_setup) 150

# Route the clock nets on M6 and M7. On M4 to M7, global route took the tree's nets round the
# congested west strip and channels: on the tree stage's database of R18 the core clock's flops
# came out at 857.5 to 1,038.6 ps (879.6 mean at the tree stage), and the first timing read -175.0
# ps setup and -126.9 / -120.7 ps hold (slow / fast). On M6 and M7 the same route gave 839.5 to 984.8
# ps and -144.8 ps setup, -78.6 / -91.2 ps hold.
set plan(clock_layers) {M6 M7}

# Options of the first global route. With -resistance_aware the router assigns the critical nets'
# layers by their resistance. On the tree stage's database of R18 (clock nets on M6 and M7) the first
# timing then read -66.3 ps setup and -21.0 / -26.5 ps hold (slow / fast), against -144.8 ps and
# -78.6 / -91.2 ps without it, and the core clock's flops 801.9 to 927.1 ps against 839.5 to 984.8
# ps; overflow stayed at 0 (trial of run R19).
set plan(global_route_options) {-resistance_aware}

# Repair slew after the tree, whose clones of the fetch table's clock gates share one enable net
set plan(cts_repair_design) 1
set plan(clock_limits,slow) {skew 100 insertion 800 slew 60 lead {470 540}}
set plan(clock_limits,fast) {skew 80 insertion 600 slew 60}
set plan(clock_limits,typ) {skew 90 insertion 700 slew 60}

# Keep-out around every slice, in um, enough for pin access on M4
set plan(macro_halo) 1.08

# Slices in one column, slice 0 at the north, all in R0
set plan(macros) {}
for {set slice 0} {$slice < 8} {incr slice} {
  set y [expr {$edge_margin + (7 - $slice) * ($slice_height + $channel)}]
  lappend plan(macros) [list slice_$slice "^u_slice_$slice\$" vfu_slice R0 $strip $y]
}

# Target density of global placement. At the flow's 0.62, the coalescer's lane registers and
# compares packed the west halves of the channels, and global route overflowed there on M2, M4 and
# M6 in 3,300, 2,500 and 2,100 places, and at 0.40 in 540, 230 and 220 (trial placements of R16,
# routed while M7 was still closed above the slices).
set plan(place_density) 0.40

# One-cycle loops held in one box, by register name
#
# The coalescer's pick-compare-clear loop runs from the heads of one address set to the heads of
# both. Placed freely, its 874 cells followed the lane registers over four channels, and the loop
# crossed slices on M7 ten times through wire buffers (WNS -76.7 ps, run R14). In a box of the middle
# channel (80 to 150 um in R15, 80 to 190 um in a trial of R16), about 500 nets ran between the box
# and the coalescer cells west of it and overflowed the channel at the box's west end. The box is
# therefore the west strip at mid-height, where those cells sit beside it and wires leave it on
# every side.
set loop_y0 [expr {$edge_margin + 4 * $slice_height + 3 * $channel - 35.0}]
set loop_y1 [expr {$loop_y0 + 70.0 + $channel}]
set plan(loop_regions) [list \
  [list coalescer_heads {u_coalescer.g_set*.u_set.heads* u_coalescer.g_set*.u_set.empty_fetch* u_coalescer.g_set*.u_set.first*} \
    [list 1.5 $loop_y0 [expr {$strip - $plan(macro_halo) - 0.5}] $loop_y1]]]

# Pins by interface, edge, layer and span in um
#
# Each slice's lanes enter and leave the west edge at its own height, writebacks in the lower half as
# inside the slice. Shared operand and writeback pins sit at the middle channel, and the L1 pins at
# mid-height on the east edge, with the return data split around its control pins.
set middle_low [expr {$edge_margin + 4 * $slice_height + 3 * $channel + 0.3}]
set middle_high [expr {$middle_low + $channel - 0.6}]
set plan(pins) {}
for {set slice 0} {$slice < 8} {incr slice} {
  set y [expr {$edge_margin + (7 - $slice) * ($slice_height + $channel)}]
  set lanes_low [expr {128 * $slice}]
  set lanes_high [expr {128 * $slice + 127}]
  set mask_low [expr {4 * $slice}]
  set mask_high [expr {4 * $slice + 3}]
  lappend plan(pins) [list writeback_$slice west M4 [expr {$y + 0.5}] [expr {$y + 35.0}] \
    [list "wb_data\[$lanes_high:$lanes_low\]" "wb_mask\[$mask_high:$mask_low\]"]]
  lappend plan(pins) [list operand_$slice west M4 [expr {$y + 36.2}] [expr {$y + 70.8}] \
    [list "op_index\[$lanes_high:$lanes_low\]"]]
}
lappend plan(pins) [list shared west M4 $middle_low $middle_high {clk rst_n op_valid op_ready op_instr wb_valid wb_dest}]
lappend plan(pins) [list return_low east M4 [expr {$middle_low - 55.0}] [expr {$middle_low - 0.5}] {l1rsp_data[255:0]}]
lappend plan(pins) [list request east M4 $middle_low $middle_high {l1req_valid l1req_ready l1req_addr l1req_tag l1rsp_valid l1rsp_tag l1rsp_credit}]
lappend plan(pins) [list return_high east M4 [expr {$middle_high + 0.5}] [expr {$middle_high + 55.0}] {l1rsp_data[511:256]}]
# Scan ports at the edge nearest their chains: the northern slices' chains (0 to 15) enter and leave
# on the north edge and the southern slices' (16 to 31) on the south edge, since a southern slice's
# input from the north edge crossed 600 um of the west strip and missed by 189 ps (R15). The top's own
# chains (32 to 39) run from north to south across the die.
lappend plan(pins) [list scan_north north M5 20.0 150.0 {scan_en scan_in[15:0] scan_out[15:0] scan_in[39:32]}]
lappend plan(pins) [list ring_in north M5 160.0 200.0 {ring_clk ring_rst_n ring_in_valid ring_in_data}]
lappend plan(pins) [list scan_south south M5 20.0 150.0 {scan_in[31:16] scan_out[31:16] scan_out[39:32]}]
lappend plan(pins) [list ring_out south M5 160.0 200.0 {ring_out_valid ring_out_data}]

# Scan chains of the top's own flops: first chain number, count and clock
set plan(chains) {32 7 clk 39 1 ring_clk}

# Power grid: rails in the strips and channels, an M7, M8 and M9 mesh over the die, stacked vias
# from the top straps down to the rails and to the slices' M6 straps
#
# The M7 pairs stand 10.8 um apart. At 21.6 um the 20 um strips had one pair each, and the strip
# cells' current ran up to 16 um along the M1 and M2 rails: the IR script read 6.5% on the placed
# top of R14 at default activity, nearly all in the east strip.
set plan(rails) {M1 M2}
set plan(straps) {
  {M7 0.544 0.32 10.8 4.0}
  {M8 1.6 0.8 21.6 4.0}
  {M9 1.6 0.8 21.6 8.0}
}
set plan(connects) {{M1 M2} {M2 M7} {M7 M8} {M8 M9}}
set plan(macro_connects) {{M6 M7}}
set plan(supply_pins) M9
# The M2 to M7 stack's V6 cuts stood 34 nm apart in pdngen's default arrays, against the rules' 45
# nm (V6.S.1-2-3 on 66,556 vias in R19's sign-off run); at a cut pitch of 78 nm they stand 46 nm
# apart, as in the slices' M6 to M7 connect.
#
# The same stack, seven cuts wide under each 0.544 um M7 strap, put a pad of 0.50 um on M3 to M6 at
# each of the strap's rails, 0.54 um apart, which closed about fourteen M3 tracks under each strap:
# 202 of the 771 markers that the top's route left with R20's plan lie under the strap pair at x =
# 26.5 to 28 um, where the channels meet the west strip, and 68 under the pair at x = 318 to 320 um
# in the east strip, mostly M3 shorts with the stacks. Two cuts a layer leave pads of 0.11 to 0.12
# um (three M3 tracks); the stack's resistance rises from about 20 to 39 ohm at the set-up's via
# resistances, small beside the 5.4 um of M2 rail that each stack feeds (about 250 ohm). With the
# grid rebuilt so on R20's global route, the router's first four iterations left 36,100, 8,279,
# 7,075 and 2,069 violations, against 45,754, 16,549, 16,389 and 5,636 (M3 shorts at the first
# 1,191 against 6,607) (run R21).
set plan(cut_pitch) {
  {M1 M2} {}
  {M2 M7} {-cut_pitch {0.078 0.078} -max_columns 2}
  {M7 M8} {}
  {M8 M9} {-cut_pitch {0.114 0.114}}
  {M6 M7} {-cut_pitch {0.078 0.078}}
}

# Let the post-route ECO delay each slice's clock pin while that raises the least of the slice's
# setup and hold slacks into and out of it (see the ECO script). Routing moves the slices' leads by
# different amounts, so that the tree stage cannot set them for the final layout. The slice's plan
# names no block: its SRAMs' clocks are set by its tree stage. An ECO of the slice that delayed the
# descriptor cache's SRAM clock by two buffers ended at -303.4 ps of setup after its reroute
# (R17's ECO of the same route, without them: -78.5 ps), in a run whose router cap and thread count also differed, so that the
# share of the buffers in that loss is not known (run R23).
set plan(eco_block_clock_masters) {vfu_slice}

# Let the post-route ECO keep the wires of a cell whose Vt it swaps, since ASAP7's flavours differ
# in their implant layers alone. On R22's route the ECO's edits sent 6,516 nets back to the router,
# whose reroute ended at 956 violations against the route's 110. The slice's plan does not ask for
# it yet, so that its ECO stage stays as run.
set plan(eco_swap_in_place) 1

# Estimate wires with the layer RC fitted to the slice's extraction (flow/setup/layer_rc.tcl, M2 to
# M6 and their vias; M7 keeps the kit's). With the kit's RC the top's global route read -61.5 ps of
# setup and its extracted route -233.1 ps, with hold at -117.3 ps, mostly from clock branches that
# the tree stage balanced on wires that extract heavier: the capture branch of the worst path came
# out about 110 ps early against its launch (run R28). The kit's RC puts 23.4% of the top's routed
# nets within 10% of extracted capacitance, most of the rest under it, and the fit 41.7% (run
# R25). The slice's plan does not ask for it yet, so that its stages stay as run.
set plan(layer_rc) 1

# Worst slack in ps from which detailed routing may start (70 ps in the stages' set-up). With the
# fitted RC the top's global route read -82.5 ps of setup (TNS -3.49 ns) and -43.8 ps of hold (run
# R29). Its worst paths run from the coalescer's set heads over about 300 ps of buffered wire into
# the coalescer's base carry and match registers, whose clock arrives about 60 ps before the
# launch flops' at the slow corner. They are left to the work on the routed, extracted layout.
set route(start_slack) 90

# Take the routed database into the final stage as it is, without the post-route ECO. On R28's route
# the ECO's reroute of the top stood at 3,765 violations after eleven of its iterations, against the
# route's 263, about 2.5 h into the stage (see signoff/pending, geyser_vfu:routing).
set plan(eco) 0
