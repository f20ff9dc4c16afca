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
  input  logic [SLICES*3-1:0]           addr_same,
  input  logic [SLICES*3-1:0]           addr_next,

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
  logic                                 heads_set;
  logic [1:0][LANES*LINE_BITS-1:0]      set_line;
  logic [1:0][PAIRS-1:0]                pending;
  logic [1:0]                           heads_any;
  logic [1:0][LANES-1:0]                picked_lane;
  logic [1:0]                           picked_part;
  logic [1:0]                           empty_fetch;
  logic [1:0]                           first;
  logic [1:0][FETCH_BITS-1:0]           fetch;
  logic [1:0]                           release_set;
  logic [1:0]                           in_flight;
  logic [1:0]                           work;
  logic [1:0]                           served;
  logic [1:0]                           take;
  logic [1:0]                           clear;

  logic [LANES-1:1]                     lane_same;
  logic [LANES-1:1]                     lane_next;

  logic                                 advance;
  logic                                 room;
  logic                                 tags_left;
  logic [7:0]                           tags_in_use;
  logic [7:0]                           tags_claimed;
  logic                                 compare_data;
  logic [6:0]                           next_tag;

  logic [1:0][LINE_BITS-1:0]            picked_line;
  logic [1:0][LANES-1:0]                choice;
  logic [LANES-1:0]                     lane_upper;
  logic [LINE_BITS-1:0]                 select_line;
  logic                                 select_part;
  logic [LINE_BITS-2:0]                 select_carry;
  logic                                 base_valid;
  logic                                 base_set;
  logic                                 base_zero;
  logic                                 base_first;
  logic [LANES-1:0]                     base_lane;
  logic                                 base_part;
  logic [LINE_BITS-1:0]                 base_line;
  logic [LINE_BITS-2:0]                 base_carry;
  logic [LANES-1:0]                     base_upper;

  logic [LANES-1:0][LINE_BITS-1:0]      compare_line;
  logic [PAIRS-1:0]                     compare_pending;
  logic [PAIRS-1:0]                     match;
  logic [LANES-1:0]                     own_pending;
  logic                                 forward;
  logic [PAIRS-1:0]                     own_left;
  logic                                 base_live;

  logic                                 issued_valid;
  logic                                 issued_zero;
  logic                                 issued_set;
  logic [LINE_BITS-1:0]                 issued_line;
  logic                                 issued_part;
  logic [FETCH_BITS-1:0]                issued_fetch;
  logic                                 issued_first;
  logic [PAIRS-1:0]                     issued_pending;
  logic [PAIRS-1:0]                     issued_parts;
  logic [PAIRS-1:0]                     match_held;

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

  // Set whose heads are built in this cycle
  always_ff @(posedge clk) begin
    heads_set <= load[1];
  end

  // Neighbour compares. The slices compare the lanes inside them; the
  // lanes at slice boundaries are compared here from the set just loaded.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_neighbour
    for (genvar offset = 1; offset < SLICE_LANES; offset++) begin : g_inner
      assign lane_same[SLICE_LANES*slice + offset] = addr_same[3*slice + offset - 1];
      assign lane_next[SLICE_LANES*slice + offset] = addr_next[3*slice + offset - 1];
    end

    if (slice > 0) begin : g_boundary
      localparam int UPPER = SLICE_LANES * slice;

      logic [LINE_BITS-1:0] lower_line;
      logic [LINE_BITS-1:0] upper_line;
      logic [LINE_BITS-1:0] equal_bits;
      logic [LINE_BITS-1:0] step_bits;

      assign lower_line = heads_set ? set_line[1][(UPPER-1)*LINE_BITS +: LINE_BITS] : set_line[0][(UPPER-1)*LINE_BITS +: LINE_BITS];
      assign upper_line = heads_set ? set_line[1][UPPER*LINE_BITS +: LINE_BITS] : set_line[0][UPPER*LINE_BITS +: LINE_BITS];
      assign equal_bits = ~(upper_line ^ lower_line);
      assign step_bits[0] = ~equal_bits[0];

      for (genvar bit_index = 1; bit_index < LINE_BITS; bit_index++) begin : g_step
        assign step_bits[bit_index] = equal_bits[bit_index] ^ (~equal_bits[bit_index - 1] & lower_line[bit_index - 1]);
      end

      assign lane_same[UPPER] = &equal_bits;
      assign lane_next[UPPER] = &step_bits;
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
      .lane_same     (lane_same),
      .lane_next     (lane_next),
      .take          (take[set_index]),
      .clear         (clear[set_index]),
      .match         (match_held),
      .in_flight     (in_flight[set_index]),
      .line          (set_line[set_index]),
      .pending       (pending[set_index]),
      .heads_any     (heads_any[set_index]),
      .picked_lane   (picked_lane[set_index]),
      .picked_part   (picked_part[set_index]),
      .picked_line   (picked_line[set_index]),
      .empty_fetch   (empty_fetch[set_index]),
      .first         (first[set_index]),
      .fetch         (fetch[set_index]),
      .release_set   (release_set[set_index])
    );
  end

  // Serve the older set while it has heads. The set that loads next is the
  // older one, and a zero-request fetch takes one pick as its turn.
  assign work = heads_any | empty_fetch;
  assign served[0] = work[0] & (~load_pointer | ~work[1]);
  assign served[1] = work[1] & (load_pointer | ~work[0]);
  assign take = served & {2{advance}};

  // Take the served set's pick into the base register
  assign select_line = (picked_line[0] & {LINE_BITS{served[0]}}) | (picked_line[1] & {LINE_BITS{served[1]}});
  assign select_part = (picked_part[0] & served[0]) | (picked_part[1] & served[1]);

  // Register the carry source of the compare beside the line, so that the
  // compare has one broadcast from registers rather than a second one
  // behind a shared gate
  assign select_carry = select_part ? select_line[LINE_BITS-2:0] : ~select_line[LINE_BITS-2:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_choice
    assign choice[0][lane] = picked_lane[0][lane] & served[0];
    assign choice[1][lane] = picked_lane[1][lane] & served[1];
    assign lane_upper[lane] = served[1] & (pending[1][2*lane] | pending[1][2*lane + 1]);
  end

  // Base register, the line that the compare stage requests
  always_ff @(posedge clk) begin
    if (core_reset) begin
      base_valid <= 1'b0;
    end else if (advance) begin
      base_valid <= |served;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      base_set <= served[1];
      base_zero <= (empty_fetch[0] & served[0]) | (empty_fetch[1] & served[1]);
      base_first <= (first[0] & served[0]) | (first[1] & served[1]);
      base_lane <= choice[0] | choice[1];
      base_part <= select_part;
      base_line <= select_line;
      base_carry <= select_carry;
      base_upper <= lane_upper;
    end
  end

  // Switch the static lines to the base's set, with a select of its own for
  // each lane rather than one select for all 1,344 bits. A lane with nothing
  // pending in the set may see the other set's line, because its match is
  // masked by its pending bits.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare_line
    assign compare_line[lane] = base_upper[lane] ? set_line[1][lane*LINE_BITS +: LINE_BITS] : set_line[0][lane*LINE_BITS +: LINE_BITS];
  end

  assign compare_pending = base_set ? pending[1] : pending[0];

  // Compare every lane with the base line. Part-1 lines are never formed:
  // a line one above or below the base line is found by a carry-free check.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    logic [LINE_BITS-1:0] equal_bits;
    logic [LINE_BITS-1:0] step_bits;
    logic                 same;
    logic                 adjacent;

    assign equal_bits = ~(compare_line[lane] ^ base_line);
    assign step_bits[0] = ~equal_bits[0];

    for (genvar bit_index = 1; bit_index < LINE_BITS; bit_index++) begin : g_step
      assign step_bits[bit_index] = equal_bits[bit_index] ^ (~equal_bits[bit_index - 1] & base_carry[bit_index - 1]);
    end

    assign same = &equal_bits;
    assign adjacent = &step_bits;

    // Match part 0 on the lane's own line and part 1 on the line above it
    assign match[2*lane] = base_part ? adjacent : same;
    assign match[2*lane + 1] = base_part ? same : adjacent;

    assign own_pending[lane] = base_lane[lane] & (base_part ? own_left[2*lane + 1] : own_left[2*lane]);
  end

  // Drop a base whose own part was cleared by an earlier request of its
  // line. The request just ahead clears its parts only at the end of this
  // cycle, so its match is taken out here.
  assign forward = issued_valid & ~issued_zero & (issued_set == base_set);
  assign own_left = compare_pending & ~(match_held & {PAIRS{forward}});
  assign base_live = base_valid & (base_zero | |own_pending);

  // Count picks in flight, so that the pick stops a cycle ahead of a full
  // request queue or the last free tag, from registers alone
  assign compare_data = base_valid & ~base_zero & advance;
  assign tags_claimed = tags_in_use + {7'b0, issued_valid & ~issued_zero} + {7'b0, compare_data};
  assign tags_left = ~tags_claimed[7];
  assign room = ({1'b0, queue_count} + {3'b0, issued_valid} + {3'b0, base_valid & advance}) < 4'd4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      advance <= 1'b0;
    end else begin
      advance <= room & tags_left;
    end
  end

  // Tags follow the requests as they leave, in issue order
  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_tag <= '0;
      tags_in_use <= '0;
    end else begin
      next_tag <= next_tag + {6'b0, issued_valid & ~issued_zero};
      tags_in_use <= tags_in_use + {7'b0, issued_valid & ~issued_zero} - {7'b0, slot_free};
    end
  end

  // Issue register, with the match held for the clear. The clear comes a
  // cycle after the compare, so that the compare does not also carry the
  // match back to the pending and head registers.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= advance & base_live;
    end
  end

  always_ff @(posedge clk) begin
    issued_set <= base_set;
    issued_zero <= base_zero;
    issued_first <= base_first;
    issued_line <= base_line;
    issued_part <= base_part;
    issued_fetch <= base_set ? fetch[1] : fetch[0];
    match_held <= match;
  end

  // Clear the parts on the issued line
  assign clear[0] = issued_valid & ~issued_zero & ~issued_set;
  assign clear[1] = issued_valid & ~issued_zero & issued_set;
  assign issued_pending = issued_set ? pending[1] : pending[0];
  assign issued_parts = issued_pending & match_held;

  // Keep a set until its last pick leaves the compare stage. Its clear a
  // cycle later is done long before the set can load again, since a load
  // follows a release by the dispatch and the address pipeline.
  assign in_flight[0] = base_valid & ~base_set & ~advance;
  assign in_flight[1] = base_valid & base_set & ~advance;

  assign notice_valid = issued_valid & ~issued_zero;
  assign notice_fetch = issued_fetch;
  assign notice_tag = next_tag;
  assign notice_parts = issued_parts;

  // A request was its fetch's last when it leaves nothing pending in its set
  assign push_valid = issued_valid;
  assign push_zero = issued_zero;
  assign push_line = issued_line;
  assign push_part = issued_part;
  assign push_tag = next_tag;
  assign push_fetch = issued_fetch;
  assign push_first = issued_first;
  assign push_last = ~|(issued_pending & ~match_held);

  assign set_release = |release_set;

endmodule
