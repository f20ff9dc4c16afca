// Coalescer
module vfu_coalescer
  import vfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  input  logic                          addr_valid,
  input  logic [LANES-1:0]              addr_live,
  input  logic [LANES-1:0]              addr_straddle,
  input  logic [LANES*LINE_BITS-1:0]    addr_line,

  input  logic                          slot_free,
  input  logic [2:0]                    queue_count,
  output logic                          set_release,

  output logic                          notice_valid,
  output logic [FETCH_BITS-1:0]         notice_fetch,
  output logic [6:0]                    notice_tag,
  output logic [2*LANES-1:0]            notice_parts,

  output logic                          push_valid,
  output logic                          push_zero,
  output logic [LINE_BITS-1:0]          push_line,
  output logic                          push_part,
  output logic [6:0]                    push_tag,
  output logic [FETCH_BITS-1:0]         push_fetch,
  output logic                          push_first,
  output logic                          push_last
);

  localparam int PAIRS = 2 * LANES;

  logic                                 load_pointer;
  logic [FETCH_BITS-1:0]                load_fetch;
  logic [1:0]                           load;
  logic [1:0]                           issue;
  logic [1:0][LANES*LINE_BITS-1:0]      set_line;
  logic [1:0][PAIRS-1:0]                pending;
  logic [1:0][LANES-1:0]                picked;
  logic [1:0]                           set_part;
  logic [1:0]                           pending_any;
  logic [1:0]                           empty_fetch;
  logic [1:0]                           first;
  logic [1:0][FETCH_BITS-1:0]           fetch;
  logic [1:0]                           release_set;
  logic [1:0]                           work;
  logic [1:0]                           from_set;
  logic                                 room;
  logic                                 enable;
  logic                                 issue_request;

  logic [LANES-1:0][LINE_BITS-1:0]      active_line;
  logic [PAIRS-1:0]                     active_pending;
  logic [LANES-1:0]                     lane_picked;
  logic                                 picked_part;
  logic [LINE_BITS-1:0]                 base_line;
  logic [LINE_BITS-2:0]                 carry_source;
  logic [PAIRS-1:0]                     match;
  logic [PAIRS-1:0]                     cleared;

  logic [6:0]                           next_tag;
  logic [7:0]                           tags_in_use;

  logic                                 issued_valid;
  logic                                 issued_zero;
  logic                                 issued_set;
  logic [LINE_BITS-1:0]                 issued_base;
  logic                                 issued_part;
  logic [6:0]                           issued_tag;
  logic [FETCH_BITS-1:0]                issued_fetch;
  logic                                 issued_first;
  logic [PAIRS-1:0]                     issued_parts;

  // Load the sets in turn, in dispatch order
  assign load[0] = addr_valid & ~load_pointer;
  assign load[1] = addr_valid & load_pointer;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_pointer <= 1'b0;
      load_fetch <= '0;
    end else if (addr_valid) begin
      load_pointer <= ~load_pointer;
      load_fetch <= load_fetch + 1'b1;
    end
  end

  for (genvar set_index = 0; set_index < 2; set_index++) begin : g_set
    vfu_coalescer_set u_set (
      .clk           (clk),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .load          (load[set_index]),
      .load_fetch    (load_fetch),
      .load_live     (addr_live),
      .load_straddle (addr_straddle),
      .load_line     (addr_line),
      .issue         (issue[set_index]),
      .match         (match),
      .line          (set_line[set_index]),
      .pending       (pending[set_index]),
      .picked        (picked[set_index]),
      .picked_part   (set_part[set_index]),
      .pending_any   (pending_any[set_index]),
      .empty_fetch   (empty_fetch[set_index]),
      .first         (first[set_index]),
      .fetch         (fetch[set_index]),
      .release_set   (release_set[set_index])
    );
  end

  // Serve the older set first; the set that loads next is the older one
  assign work = pending_any | empty_fetch;
  assign from_set[0] = work[0] & (~load_pointer | ~work[1]);
  assign from_set[1] = work[1] & (load_pointer | ~work[0]);

  // Switch the static lines to the set being served. The select comes from a
  // short OR over the pending bits, in parallel with the pick, not after it.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_active
    assign active_line[lane] = (set_line[0][lane*LINE_BITS +: LINE_BITS] & {LINE_BITS{from_set[0]}})
                             | (set_line[1][lane*LINE_BITS +: LINE_BITS] & {LINE_BITS{from_set[1]}});
  end

  assign active_pending = (pending[0] & {PAIRS{from_set[0]}}) | (pending[1] & {PAIRS{from_set[1]}});
  assign lane_picked = (picked[0] & {LANES{from_set[0]}}) | (picked[1] & {LANES{from_set[1]}});

  assign picked_part = (set_part[0] & from_set[0]) | (set_part[1] & from_set[1]);

  // Select the line of the picked lane
  for (genvar bit_index = 0; bit_index < LINE_BITS; bit_index++) begin : g_select
    logic [LANES-1:0] column;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_column
      assign column[lane] = active_line[lane][bit_index];
    end

    assign base_line[bit_index] = |(column & lane_picked);
  end

  // Compare every lane with the picked line. Part-1 lines are never formed:
  // a line one above or below the base line is found by a carry-free check,
  // in which the carry into each bit follows from the bit below.
  assign carry_source = picked_part ? base_line[LINE_BITS-2:0] : ~base_line[LINE_BITS-2:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    logic [LINE_BITS-1:0] equal_bits;
    logic [LINE_BITS-1:0] step_bits;
    logic                 same;
    logic                 adjacent;

    assign equal_bits = ~(active_line[lane] ^ base_line);
    assign step_bits[0] = ~equal_bits[0];

    for (genvar bit_index = 1; bit_index < LINE_BITS; bit_index++) begin : g_step
      assign step_bits[bit_index] = equal_bits[bit_index] ^ (~equal_bits[bit_index - 1] & carry_source[bit_index - 1]);
    end

    assign same = &equal_bits;
    assign adjacent = &step_bits;

    // Match part 0 on the lane's own line and part 1 on the line above it
    assign match[2*lane] = picked_part ? adjacent : same;
    assign match[2*lane + 1] = picked_part ? same : adjacent;
  end

  assign cleared = active_pending & match;

  // Issue when a tag is free and the request queue has room for this one
  assign room = ({1'b0, queue_count} + {3'b0, issued_valid}) < 4'd4;
  assign enable = ~tags_in_use[7] & room;
  assign issue = from_set & {2{enable}};
  assign issue_request = |(issue & pending_any);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_tag <= '0;
      tags_in_use <= '0;
    end else begin
      next_tag <= next_tag + {6'b0, issue_request};
      tags_in_use <= tags_in_use + {7'b0, issue_request} - {7'b0, slot_free};
    end
  end

  // Issue register, which also drives the notice to the slices
  always_ff @(posedge clk) begin
    if (core_reset) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= |issue;
    end
  end

  always_ff @(posedge clk) begin
    issued_set <= from_set[1];
    issued_tag <= next_tag;
    issued_base <= base_line;
    issued_part <= picked_part;
    issued_parts <= cleared;
    if (from_set[1]) begin
      issued_zero <= empty_fetch[1];
      issued_fetch <= fetch[1];
      issued_first <= first[1];
    end else begin
      issued_zero <= empty_fetch[0];
      issued_fetch <= fetch[0];
      issued_first <= first[0];
    end
  end

  assign notice_valid = issued_valid & ~issued_zero;
  assign notice_fetch = issued_fetch;
  assign notice_tag = issued_tag;
  assign notice_parts = issued_parts;

  // A request was its fetch's last when its set has nothing left a cycle later
  assign push_valid = issued_valid;
  assign push_zero = issued_zero;
  assign push_line = issued_base;
  assign push_part = issued_part;
  assign push_tag = issued_tag;
  assign push_fetch = issued_fetch;
  assign push_first = issued_first;
  assign push_last = ~work[issued_set];

  assign set_release = |release_set;

endmodule
