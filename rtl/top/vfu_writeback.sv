// Writeback sequencer and output port
module vfu_writeback
  import vfu_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  input  logic                      done_valid,
  input  logic [FETCH_BITS-1:0]     done_fetch,
  input  logic                      done_next_valid,
  input  logic [FETCH_BITS-1:0]     done_next_fetch,
  input  logic                      zero_valid,
  input  logic [FETCH_BITS-1:0]     zero_fetch,

  input  logic [FETCHES*8-1:0]      ft_dest,
  input  logic [FETCHES*2-1:0]      ft_components,

  output logic [FETCH_BITS-1:0]     release_fetch,
  output logic [6:0]                port_left,
  output logic [13:0]               buffer_left,
  output logic                      booking_behind,

  output logic                      wbcmd_valid,
  output logic [FETCH_BITS-1:0]     wbcmd_fetch,
  output logic [1:0]                wbcmd_component,
  input  logic [LANES-1:0]          wbout_mask,
  input  logic [LANES*32-1:0]       wbout_data,

  output logic                      wb_valid,
  output logic [LANES-1:0]          wb_mask,
  output logic [7:0]                wb_dest,
  output logic [LANES*32-1:0]       wb_data,

  output logic                      retire_valid,
  output logic [FETCH_BITS-1:0]     retire_fetch
);

  logic [FETCHES-1:0]    known;
  logic [FETCHES-1:0]    known_next;
  logic [FETCH_BITS-1:0] book_fetch;
  logic [FETCH_BITS-1:0] book_fetch_next;
  logic [4:0]            booked;
  logic [4:0]            booked_next;
  logic                  book_known;
  logic                  book_now;

  logic [FETCH_BITS-1:0] wb_fetch;
  logic [FETCH_BITS-1:0] wb_fetch_next;
  logic                  busy;
  logic                  busy_next;
  logic [1:0]            component_next;
  logic [1:0]            component_after;
  logic                  issue;
  logic [1:0]            component;
  logic                  last;

  logic [FETCH_BITS-1:0] book_fetch_after;
  logic [FETCH_BITS-1:0] book_fetch_beyond;
  logic [FETCH_BITS-1:0] wb_fetch_after;
  logic                  known_here;
  logic                  known_after;
  logic                  known_beyond;
  logic [1:0]            book_components;
  logic [FETCH_BITS-1:0] lookahead_following;
  logic                  lookahead_blocked;
  logic                  lookahead_known;
  logic                  lookahead_done;
  logic                  lookahead_book;
  logic                  lookahead_busy;
  logic [1:0]            lookahead_component;
  logic                  lookahead_last;
  logic                  lookahead_behind;
  logic                  release_moves;

  logic                  lookahead_issue;
  logic [6:0]            booked_left;
  logic [6:0]            unbooked_left;
  logic [6:0]            lookahead_left;
  logic [1:0][6:0]       lookahead_buffer;

  logic                  command_valid;
  logic [FETCH_BITS-1:0] command_fetch;
  logic [1:0]            command_component;
  logic                  command_last;

  logic [2:0]            stage_valid;
  logic [2:0][7:0]       stage_dest;
  logic                  output_valid;
  logic                  output_clk;

  // A fetch is booked on the port once its last beat has merged, or once it
  // is known to issue no request, and only after every earlier fetch
  assign book_known = known[book_fetch] | (done_valid & (done_fetch == book_fetch));
  assign book_now = book_known & (booked != 5'd16);

  // Issue one command a cycle from the oldest booked fetch
  assign issue = busy | (booked != 5'd0) | book_now;
  assign component = busy ? component_next : 2'd0;
  assign last = component == ft_components[wb_fetch*2 +: 2];
  assign component_after = component + 2'd1;

  assign wb_fetch_next = wb_fetch + {3'b0, issue & last};
  assign busy_next = issue & !last;
  assign booked_next = booked + {4'b0, book_now} - {4'b0, issue & last};
  assign book_fetch_next = book_fetch + {3'b0, book_now};

  always_comb begin
    known_next = known;
    if (done_valid) begin
      known_next[done_fetch] = 1'b1;
    end
    if (zero_valid) begin
      known_next[zero_fetch] = 1'b1;
    end
    if (book_now) begin
      known_next[book_fetch] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      known <= '0;
      book_fetch <= '0;
      booked <= '0;
      wb_fetch <= '0;
      busy <= 1'b0;
      component_next <= '0;
    end else begin
      known <= known_next;
      book_fetch <= book_fetch_next;
      booked <= booked_next;
      wb_fetch <= wb_fetch_next;
      busy <= busy_next;
      component_next <= component_after;
    end
  end

  // Predict the next cycle's booking and issue from the state after the
  // next edge. The merge decided in this cycle arrives late, so it only
  // selects between values prepared without it. Likewise the booking of this
  // cycle only selects between values prepared for both pointer positions.
  assign book_fetch_after = book_fetch + 1'b1;
  assign book_fetch_beyond = book_fetch + FETCH_BITS'(2);
  assign wb_fetch_after = wb_fetch + 1'b1;

  assign known_here = known[book_fetch] | (done_valid & (done_fetch == book_fetch)) | (zero_valid & (zero_fetch == book_fetch));
  assign known_after = known[book_fetch_after] | (done_valid & (done_fetch == book_fetch_after)) | (zero_valid & (zero_fetch == book_fetch_after));
  assign known_beyond = known[book_fetch_beyond] | (done_valid & (done_fetch == book_fetch_beyond)) | (zero_valid & (zero_fetch == book_fetch_beyond));

  assign lookahead_following = book_now ? book_fetch_beyond : book_fetch_after;
  assign lookahead_blocked = booked_next == 5'd16;
  assign lookahead_known = (book_now ? known_after : known_here) & !lookahead_blocked;
  assign lookahead_done = done_next_valid & (done_next_fetch == book_fetch_next) & !lookahead_blocked;
  assign lookahead_book = lookahead_known | lookahead_done;
  assign lookahead_busy = busy_next | (booked_next != 5'd0);
  assign lookahead_component = busy_next ? component_after : 2'd0;
  assign lookahead_last = lookahead_component == ((issue & last) ? ft_components[wb_fetch_after*2 +: 2] : ft_components[wb_fetch*2 +: 2]);
  assign lookahead_behind = (book_now ? known_beyond : known_after) | (done_next_valid & (done_next_fetch == lookahead_following));

  // Predict the pointer for the staging check
  assign release_moves = lookahead_last & lookahead_issue;

  // Commands booked and not yet issued, seen from the start of each cycle,
  // and those still to issue before each staging buffer is free. A booking
  // always comes with an issue, so it adds the count field (C - 1).
  assign lookahead_issue = lookahead_busy | lookahead_book;
  assign book_components = book_now ? ft_components[book_fetch_after*2 +: 2] : ft_components[book_fetch*2 +: 2];
  assign booked_left = port_left + {5'b0, book_components};
  assign unbooked_left = port_left - {6'b0, lookahead_busy};
  assign lookahead_left = lookahead_book ? booked_left : unbooked_left;

  for (genvar parity = 0; parity < 2; parity++) begin : g_buffer
    logic [6:0] left;
    logic [6:0] drained_busy;
    logic [6:0] drained_idle;
    logic [6:0] booked_buffer;

    // Prepare the figure for a booking and for none, then pick one
    assign left = buffer_left[7*parity +: 7];
    assign drained_busy = left - {6'b0, left != 7'd0};
    assign drained_idle = left - {6'b0, lookahead_busy & (left != 7'd0)};
    assign booked_buffer = (book_fetch_next[0] == 1'(parity)) ? booked_left : drained_busy;
    assign lookahead_buffer[parity] = lookahead_book ? booked_buffer : drained_idle;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_fetch <= '0;
      port_left <= '0;
      buffer_left <= '0;
      booking_behind <= 1'b0;
    end else begin
      release_fetch <= wb_fetch_next + {3'b0, release_moves};
      port_left <= lookahead_left;
      buffer_left <= {lookahead_buffer[1], lookahead_buffer[0]};
      booking_behind <= lookahead_book & lookahead_behind;
    end
  end

  // Register the command in the east strip
  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
      command_fetch <= '0;
      command_component <= '0;
      command_last <= 1'b0;
    end else begin
      command_valid <= issue;
      command_fetch <= wb_fetch;
      command_component <= component;
      command_last <= last;
    end
  end

  // Register it again at the west strip
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wbcmd_valid <= 1'b0;
      wbcmd_fetch <= '0;
      wbcmd_component <= '0;
      retire_valid <= 1'b0;
      retire_fetch <= '0;
    end else begin
      wbcmd_valid <= command_valid;
      wbcmd_fetch <= command_fetch;
      wbcmd_component <= command_component;
      retire_valid <= command_valid & command_last;
      retire_fetch <= command_fetch;
    end
  end

  // Follow the slice pipeline with the destination
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
      stage_dest <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], wbcmd_valid};
      stage_dest[0] <= ft_dest[wbcmd_fetch*8 +: 8] + {6'b0, wbcmd_component};
      stage_dest[1] <= stage_dest[0];
      stage_dest[2] <= stage_dest[1];
    end
  end

  // Register the writeback output
  vfu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[2] | core_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge output_clk) begin
    if (core_reset) begin
      wb_dest <= '0;
      wb_mask <= '0;
    end else begin
      wb_dest <= stage_dest[2];
      wb_mask <= wbout_mask;
    end
    wb_data <= wbout_data;
  end

  assign wb_valid = output_valid & !core_reset;

endmodule
