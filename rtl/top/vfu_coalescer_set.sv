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

  input  logic                          issue,
  input  logic [2*LANES-1:0]            match,

  output logic [LANES*LINE_BITS-1:0]    line,
  output logic [2*LANES-1:0]            pending,
  output logic [LANES-1:0]              picked,
  output logic                          picked_part,
  output logic                          pending_any,
  output logic                          empty_fetch,
  output logic                          first,
  output logic [FETCH_BITS-1:0]         fetch,
  output logic                          release_set
);

  localparam int PAIRS = 2 * LANES;

  // Prefix levels that cover the 32 lanes
  localparam int LANE_LEVELS = 5;

  logic                                 line_clk;
  logic [PAIRS-1:0]                     pending_load;
  logic [LANES-1:0]                     lane_pending;
  logic [LANE_LEVELS:0][LANES-1:0]      below;
  logic [LANE_LEVELS:0][LANES-1:0]      node_any;
  logic [LANE_LEVELS:0][LANES-1:0]      node_part;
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

  // Initial pending pairs from the live and straddle flags
  for (genvar lane = 0; lane < LANES; lane++) begin : g_load
    assign pending_load[2*lane] = load_live[lane];
    assign pending_load[2*lane + 1] = load_live[lane] & load_straddle[lane];
  end

  // Pick the lowest lane with a pending part, Kogge-Stone prefix OR. Pairs
  // are ordered lane first, so this is the lane of the lowest pending pair.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_pending[lane] = pending[2*lane] | pending[2*lane + 1];
  end

  assign below[0] = {lane_pending[LANES-2:0], 1'b0};

  for (genvar level = 0; level < LANE_LEVELS; level++) begin : g_pick
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (lane >= (1 << level)) begin : g_join
        assign below[level + 1][lane] = below[level][lane] | below[level][lane - (1 << level)];
      end else begin : g_pass
        assign below[level + 1][lane] = below[level][lane];
      end
    end
  end

  assign picked = lane_pending & ~below[LANE_LEVELS];

  // Find the part of the picked lane with a priority tree beside the prefix,
  // so that it is ready with the pick rather than after it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
    assign node_any[0][lane] = lane_pending[lane];
    assign node_part[0][lane] = ~pending[2*lane];
  end

  for (genvar level = 0; level < LANE_LEVELS; level++) begin : g_part
    for (genvar node = 0; node < LANES; node++) begin : g_node
      if (node < (LANES >> (level + 1))) begin : g_join
        assign node_any[level + 1][node] = node_any[level][2*node] | node_any[level][2*node + 1];
        assign node_part[level + 1][node] = node_any[level][2*node] ? node_part[level][2*node] : node_part[level][2*node + 1];
      end else begin : g_unused
        assign node_any[level + 1][node] = 1'b0;
        assign node_part[level + 1][node] = 1'b0;
      end
    end
  end

  assign picked_part = node_part[LANE_LEVELS][0];
  assign pending_any = |pending;

  // Pending pairs and fetch state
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
      if (issue) begin
        pending <= pending & ~match;
        empty_fetch <= 1'b0;
        first <= 1'b0;
      end
      if (release_set) begin
        busy <= 1'b0;
      end
    end
  end

  // The set is free once its last request or empty marker has gone
  assign release_set = busy & ~pending_any & ~empty_fetch;

endmodule
