// L1 return port
module vfu_l1_return
  import vfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 l1rsp_valid,
  input  logic [7:0]           l1rsp_tag,
  input  logic [BEAT_BITS-1:0] l1rsp_data,

  input  logic                 rec_valid,
  input  logic                 rec_fill,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           rec_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0]           read_pointer,

  output logic                 beat_valid,
  output logic                 beat_fill,
  output logic [6:0]           beat_slot,
  output logic [BEAT_BITS-1:0] beat_data,

  output logic                 fill_done,
  output logic [6:0]           fill_entry,
  output logic [1:0]           fill_components,

  output logic                 received,
  output logic                 received_data,
  output logic [6:0]           received_slot,
  output logic [TAGS-1:0]      slot_owed,
  output logic                 fill_owed,
  output logic [7:0]           issue_pointer,

  output logic                 status_order,
  output logic                 status_dropped
);

  logic                 in_valid;
  logic [7:0]           in_tag;
  logic [TAGS-1:0]      in_select;
  logic [BEAT_BITS-1:0] in_data;
  logic                 in_data_clk;

  logic                 record_data;
  logic                 record_fill;
  logic [TAGS-1:0]      owed;
  logic [7:0]           owed_count;
  logic                 fill_pending;
  logic [6:0]           fill_slot;
  logic [7:0]           fill_mark;
  logic [7:0]           before_fill;
  logic                 accept_data;
  logic                 accept_fill;
  logic                 older_owed;
  logic                 order_data;
  logic                 order_fill;
  logic [6:0]           order_slot;
  logic [6:0]           order_base;
  logic                 issued_before_fill;
  logic [1:0]           line_components;

  // Bit i is set when slot i is at or above value
  function automatic logic [TAGS-1:0] at_or_above(input logic [6:0] value);
    logic [7:0]  group_above;
    logic [7:0]  group_equal;
    logic [15:0] low_at_or_above;
    for (int group = 0; group < 8; group++) begin
      group_above[group] = 3'(group) > value[6:4];
      group_equal[group] = 3'(group) == value[6:4];
    end
    for (int low = 0; low < 16; low++) begin
      low_at_or_above[low] = 4'(low) >= value[3:0];
    end
    for (int slot = 0; slot < TAGS; slot++) begin
      at_or_above[slot] = group_above[slot / 16] | (group_equal[slot / 16] & low_at_or_above[slot % 16]);
    end
  endfunction

  // Slots from first up to but not including last, wrapping at 128
  function automatic logic [TAGS-1:0] slot_span(input logic [6:0] first, input logic [6:0] last);
    logic [TAGS-1:0] from_first;
    logic [TAGS-1:0] below_last;
    from_first = at_or_above(first);
    below_last = ~at_or_above(last);
    if (first <= last) begin
      slot_span = from_first & below_last;
    end else begin
      slot_span = from_first | below_last;
    end
  endfunction

  // Register the beat at the pins, ignoring it in reset. The data slot is
  // also registered one-hot, so that beat_valid is a single AND-OR with the
  // owed bits in the cycle that drives the slices.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
      in_tag <= '0;
      in_select <= '0;
    end else begin
      in_valid <= l1rsp_valid;
      in_tag <= l1rsp_tag;
      for (int slot = 0; slot < TAGS; slot++) begin
        in_select[slot] <= l1rsp_valid & !l1rsp_tag[7] & (l1rsp_tag[6:0] == 7'(slot));
      end
    end
  end

  vfu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (l1rsp_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (in_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_data <= l1rsp_data;
  end

  // Classify the beat
  assign accept_data = |(in_select & owed);
  assign accept_fill = in_valid & in_tag[7] & fill_pending & (in_tag[6:0] == fill_slot);

  // Drive the slices from the input register
  assign beat_valid = accept_data;
  assign beat_fill = accept_fill;
  assign beat_slot = in_tag[6:0];
  assign beat_data = in_data;

  // Track the requests still owed
  assign record_data = rec_valid & !rec_fill;
  assign record_fill = rec_valid & rec_fill;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      owed <= '0;
    end else begin
      for (int slot = 0; slot < TAGS; slot++) begin
        if (record_data && rec_tag[6:0] == 7'(slot)) begin
          owed[slot] <= 1'b1;
        end else if (in_select[slot]) begin
          owed[slot] <= 1'b0;
        end
      end
    end
  end

  // Count the data requests issued before the fill that are still owed. A
  // slot issued before the fill lies closer to the read pointer than the
  // fill's place in the data sequence. The compare is only used while such
  // a request is owed, so the read pointer cannot have passed the fill.
  assign issued_before_fill = {1'b0, in_tag[6:0] - read_pointer[6:0]} < (fill_mark - read_pointer);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      owed_count <= '0;
      issue_pointer <= '0;
      fill_pending <= 1'b0;
      fill_slot <= '0;
      fill_mark <= '0;
      before_fill <= '0;
    end else begin
      owed_count <= owed_count + {7'b0, record_data} - {7'b0, accept_data};
      issue_pointer <= issue_pointer + {7'b0, record_data};
      if (record_fill) begin
        fill_pending <= 1'b1;
        fill_slot <= rec_tag[6:0];
        fill_mark <= issue_pointer;
        before_fill <= owed_count - {7'b0, accept_data};
      end else begin
        if (accept_fill) begin
          fill_pending <= 1'b0;
        end
        if (accept_data && before_fill != 8'd0 && issued_before_fill) begin
          before_fill <= before_fill - 8'd1;
        end
      end
    end
  end

  // Flag a beat whose older data request or earlier fill was still owed.
  // The slots between the read pointer and the beat are checked a cycle
  // later, when only records younger than the beat can have changed them.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      order_data <= 1'b0;
      order_fill <= 1'b0;
      order_slot <= '0;
      order_base <= '0;
    end else begin
      order_data <= accept_data;
      order_fill <= (accept_data & fill_pending & (before_fill == 8'd0)) | (accept_fill & (before_fill != 8'd0));
      order_slot <= in_tag[6:0];
      order_base <= read_pointer[6:0];
    end
  end

  assign older_owed = |(owed & slot_span(order_base, order_slot));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_order <= 1'b0;
      status_dropped <= 1'b0;
    end else begin
      status_order <= (order_data & older_owed) | order_fill;
      status_dropped <= in_valid & !accept_data & !accept_fill;
    end
  end

  // Report the fill and its component count
  assign line_components = in_data[{in_tag[1:0], 7'd101} +: 2];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_done <= 1'b0;
      fill_entry <= '0;
      fill_components <= '0;
    end else begin
      fill_done <= accept_fill;
      if (accept_fill) begin
        fill_entry <= in_tag[6:0];
        fill_components <= line_components;
      end
    end
  end

  assign received = in_valid;
  assign received_data = !in_tag[7];
  assign received_slot = in_tag[6:0];
  assign slot_owed = owed;
  assign fill_owed = fill_pending;

endmodule
