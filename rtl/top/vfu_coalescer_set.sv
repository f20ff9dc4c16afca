// Coalescer address set
module vfu_coalescer_set
  import vfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  input  logic                          load,
  input  logic [FETCH_BITS-1:0]         load_fetch,
  input  logic [LANES-1:0]              load_live,
  input  logic [LANES-1:0]              load_straddle,
  input  logic [LANES*LINE_BITS-1:0]    load_line,

  input  logic [LANES-1:1]              lane_same,
  input  logic [LANES-1:1]              lane_next,

  input  logic                          take,
  input  logic                          clear,
  input  logic [2*LANES-1:0]            match,
  input  logic                          in_flight,

  output logic [LANES*LINE_BITS-1:0]    line,
  output logic [2*LANES-1:0]            pending,
  output logic                          heads_any,
  output logic [LANES-1:0]              picked_lane,
  output logic                          picked_part,
  output logic [LINE_BITS-1:0]          picked_line,
  output logic                          empty_fetch,
  output logic                          first,
  output logic [FETCH_BITS-1:0]         fetch,
  output logic                          release_set
);

  localparam int PAIRS = 2 * LANES;

  localparam int GROUPS = LANES / SLICE_LANES;

  // Prefix levels that cover the 64 parts
  localparam int PART_LEVELS = 6;

  logic                                 line_clk;
  logic [PAIRS-1:0]                     pending_load;
  logic                                 heads_load;
  logic [PAIRS-1:0]                     repeat_part;
  logic [PAIRS-1:0]                     heads;
  logic [PART_LEVELS:0][PAIRS-1:0]      below;
  logic [LANES-1:0]                     lane_heads;
  logic [LANES-1:0]                     part_zero_heads;
  logic [LANES-1:0]                     group_first;
  logic [GROUPS-1:0]                    group_any;
  logic [GROUPS-1:0]                    group_below;
  logic [GROUPS-1:0]                    group_picked;
  logic [GROUPS-1:0][LINE_BITS-1:0]     group_line;
  logic                                 busy;

  // Lines and fetch id, written only at load
  vfu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= load_line;
    fetch <= load_fetch;
  end

  // Initial pending parts from the live and straddle flags
  for (genvar lane = 0; lane < LANES; lane++) begin : g_load
    assign pending_load[2*lane] = load_live[lane];
    assign pending_load[2*lane + 1] = load_live[lane] & load_straddle[lane];
  end

  // Mark the parts that repeat the line of the part before them. Only exact
  // compares mark a repeat, because an unmarked repeat costs a cycle but a
  // wrongly marked one would never be requested.
  assign repeat_part[0] = 1'b0;
  assign repeat_part[1] = 1'b0;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_repeat
    assign repeat_part[2*lane] = pending[2*lane - 2] & (lane_same[lane] | (pending[2*lane - 1] & lane_next[lane]));
    assign repeat_part[2*lane + 1] = pending[2*lane - 1] & lane_same[lane];
  end

  // Pick the lowest head in two levels. Each group of four lanes finds its
  // own lowest head and that lane's line, and the lowest group with a head
  // is chosen among them, so that the line select does not wait for a
  // prefix over all the parts.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_heads[lane] = heads[2*lane] | heads[2*lane + 1];
    assign part_zero_heads[lane] = heads[2*lane];
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = SLICE_LANES * group;

    logic [SLICE_LANES-1:0][LINE_BITS-1:0] masked_line;

    assign group_any[group] = |lane_heads[FIRST +: SLICE_LANES];
    assign group_first[FIRST] = lane_heads[FIRST];

    for (genvar offset = 1; offset < SLICE_LANES; offset++) begin : g_first
      assign group_first[FIRST + offset] = lane_heads[FIRST + offset] & ~|lane_heads[FIRST +: offset];
    end

    for (genvar offset = 0; offset < SLICE_LANES; offset++) begin : g_mask
      assign masked_line[offset] = line[(FIRST + offset)*LINE_BITS +: LINE_BITS] & {LINE_BITS{group_first[FIRST + offset]}};
    end

    assign group_line[group] = masked_line[0] | masked_line[1] | masked_line[2] | masked_line[3];

    if (group == 0) begin : g_lowest
      assign group_below[group] = 1'b0;
    end else begin : g_higher
      assign group_below[group] = |group_any[group-1:0];
    end

    assign group_picked[group] = group_any[group] & ~group_below[group];

    for (genvar offset = 0; offset < SLICE_LANES; offset++) begin : g_picked
      assign picked_lane[FIRST + offset] = group_first[FIRST + offset] & group_picked[group];
    end
  end

  always_comb begin
    picked_line = '0;
    for (int group = 0; group < GROUPS; group++) begin
      picked_line = picked_line | (group_line[group] & {LINE_BITS{group_picked[group]}});
    end
  end

  // The picked lane's part 1 is the head when its part 0 is not
  assign picked_part = |(picked_lane & ~part_zero_heads);
  assign heads_any = |group_any;

  // Find the heads with a head below them, Kogge-Stone prefix OR
  assign below[0] = {heads[PAIRS-2:0], 1'b0};

  for (genvar level = 0; level < PART_LEVELS; level++) begin : g_prefix
    for (genvar part = 0; part < PAIRS; part++) begin : g_part
      if (part >= (1 << level)) begin : g_join
        assign below[level + 1][part] = below[level][part] | below[level][part - (1 << level)];
      end else begin : g_pass
        assign below[level + 1][part] = below[level][part];
      end
    end
  end

  // Heads start as every live part and lose the repeats the cycle after
  // load, while the slices' compares are valid. The lowest live part is a
  // head either way, so the first pick need not wait for them. A taken pick
  // keeps only the heads with a head below them, which clears the lowest
  // without waiting for its one-hot form.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      heads_load <= 1'b0;
      heads <= '0;
    end else begin
      heads_load <= load;
      if (load) begin
        heads <= pending_load;
      end else begin
        heads <= heads & (below[PART_LEVELS] | {PAIRS{~take}}) & ~(match & {PAIRS{clear}}) & ~(repeat_part & {PAIRS{heads_load}});
      end
    end
  end

  // Pending parts and fetch state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= '0;
      empty_fetch <= 1'b0;
      first <= 1'b0;
      busy <= 1'b0;
    end else if (load) begin
      pending <= pending_load;
      empty_fetch <= ~|load_live;
      first <= 1'b1;
      busy <= 1'b1;
    end else begin
      if (clear) begin
        pending <= pending & ~match;
      end
      if (take) begin
        empty_fetch <= 1'b0;
        first <= 1'b0;
      end
      if (release_set) begin
        busy <= 1'b0;
      end
    end
  end

  // The set is free once its last pick leaves the compare stage. Every
  // pending part shares its line with a head, so nothing is pending after
  // that pick's clear.
  assign release_set = busy & ~heads_any & ~empty_fetch & ~in_flight;

endmodule
