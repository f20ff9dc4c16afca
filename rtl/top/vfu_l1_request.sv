// L1 request port
module vfu_l1_request
  import vfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  input  logic                          fill_request,
  input  logic [LINE_BITS-1:0]          fill_request_line,
  input  logic [6:0]                    fill_request_entry,

  input  logic                          push_valid,
  input  logic                          push_zero,
  input  logic [LINE_BITS-1:0]          push_line,
  input  logic                          push_part,
  input  logic [6:0]                    push_tag,
  input  logic [FETCH_BITS-1:0]         push_fetch,
  input  logic                          push_first,
  input  logic                          push_last,
  output logic [2:0]                    queue_count,

  output logic                          l1req_valid,
  input  logic                          l1req_ready,
  output logic [ADDR_BITS-1:0]          l1req_addr,
  output logic [7:0]                    l1req_tag,

  output logic                          rec_valid,
  output logic                          rec_fill,
  output logic [7:0]                    rec_tag,
  output logic [FETCH_BITS-1:0]         rec_fetch,
  output logic                          rec_first,
  output logic                          rec_last,

  output logic                          zero_valid,
  output logic [FETCH_BITS-1:0]         zero_fetch
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]                     queue_zero;
  logic [DEPTH-1:0][LINE_BITS-1:0]      queue_line;
  logic [DEPTH-1:0]                     queue_part;
  logic [DEPTH-1:0][6:0]                queue_tag;
  logic [DEPTH-1:0][FETCH_BITS-1:0]     queue_fetch;
  logic [DEPTH-1:0]                     queue_first;
  logic [DEPTH-1:0]                     queue_last;
  logic [1:0]                           write_pointer;
  logic [1:0]                           read_pointer;

  logic                                 fill_pending;
  logic                                 out_valid;
  logic [LINE_BITS-1:0]                 out_line;
  logic                                 can_load;
  logic                                 head_valid;
  logic                                 head_zero;
  logic                                 load_fill;
  logic                                 load_data;
  logic                                 pop;
  logic                                 output_clk;

  localparam int CARRY_LEVELS = 6;

  logic [LINE_BITS-1:0]                 head_line;
  logic [CARRY_LEVELS:0][LINE_BITS-1:0] carry;
  logic [LINE_BITS-1:0]                 head_next_line;

  // Queue of data requests and empty-fetch markers, one clock gate for each entry.
  // A part-1 request holds the base line and adds one on the way out, which
  // keeps the carry chain off the long wire from the coalescer.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic                  entry_zero;
    logic [LINE_BITS-1:0]  entry_line;
    logic                  entry_part;
    logic [6:0]            entry_tag;
    logic [FETCH_BITS-1:0] entry_fetch;
    logic                  entry_first;
    logic                  entry_last;

    vfu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push_valid & (write_pointer == 2'(entry))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_zero <= push_zero;
      entry_line <= push_line;
      entry_part <= push_part;
      entry_tag <= push_tag;
      entry_fetch <= push_fetch;
      entry_first <= push_first;
      entry_last <= push_last;
    end

    assign queue_zero[entry] = entry_zero;
    assign queue_line[entry] = entry_line;
    assign queue_part[entry] = entry_part;
    assign queue_tag[entry] = entry_tag;
    assign queue_fetch[entry] = entry_fetch;
    assign queue_first[entry] = entry_first;
    assign queue_last[entry] = entry_last;
  end

  assign head_valid = queue_count != 3'd0;
  assign head_zero = queue_zero[read_pointer];

  // Choose the next request, fills first
  assign can_load = ~out_valid | l1req_ready;
  assign load_fill = fill_pending & can_load;
  assign load_data = ~fill_pending & can_load & head_valid & ~head_zero;

  // An empty-fetch marker leaves the queue without using the port
  assign pop = load_data | (head_valid & head_zero);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      fill_pending <= 1'b0;
      out_valid <= 1'b0;
      rec_valid <= 1'b0;
      zero_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + {2'b0, push_valid} - {2'b0, pop};
      if (fill_request) begin
        fill_pending <= 1'b1;
      end else if (load_fill) begin
        fill_pending <= 1'b0;
      end
      if (can_load) begin
        out_valid <= load_fill | load_data;
      end
      rec_valid <= load_fill | load_data;
      zero_valid <= head_valid & head_zero;
    end
  end

  // Add the part to the head line with a prefix AND over the carries, so
  // that the increment stays short behind the queue read
  assign head_line = queue_line[read_pointer];
  assign carry[0] = {head_line[LINE_BITS-2:0], queue_part[read_pointer]};

  for (genvar level = 0; level < CARRY_LEVELS; level++) begin : g_carry
    for (genvar bit_index = 0; bit_index < LINE_BITS; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_join
        assign carry[level + 1][bit_index] = carry[level][bit_index] & carry[level][bit_index - (1 << level)];
      end else begin : g_pass
        assign carry[level + 1][bit_index] = carry[level][bit_index];
      end
    end
  end

  assign head_next_line = head_line ^ carry[CARRY_LEVELS];

  // Output register and the record of each request
  vfu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_fill | load_data | core_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (fill_pending) begin
      out_line <= fill_request_line;
      l1req_tag <= {1'b1, fill_request_entry};
      rec_fetch <= '0;
      rec_first <= 1'b0;
      rec_last <= 1'b0;
    end else begin
      out_line <= head_next_line;
      l1req_tag <= {1'b0, queue_tag[read_pointer]};
      rec_fetch <= queue_fetch[read_pointer];
      rec_first <= queue_first[read_pointer];
      rec_last <= queue_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    zero_fetch <= queue_fetch[read_pointer];
  end

  assign l1req_valid = out_valid & ~core_reset;
  assign l1req_addr = {out_line, 6'b0};
  assign rec_tag = l1req_tag;
  assign rec_fill = l1req_tag[7];

endmodule
