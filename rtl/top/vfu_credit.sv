// Credit limit for the L1 return
module vfu_credit
  import vfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,

  input  logic                  rec_valid,
  input  logic                  rec_fill,
  input  logic [6:0]            rec_slot,
  input  logic [FETCH_BITS-1:0] rec_fetch,
  input  logic                  rec_last,
  input  logic [7:0]            issue_pointer,
  input  logic                  l1req_valid,
  input  logic [7:0]            read_pointer,
  input  logic                  merge_second,
  input  logic                  merge_queued,
  input  logic [TAGS-1:0]       slot_owed,
  input  logic                  fill_owed,

  input  logic                  received,
  input  logic [6:0]            received_slot,
  input  logic                  beat_valid,
  input  logic                  beat_fill,

  output logic [7:0]            walk_pointer,
  output logic [6:0]            table_slot,
  input  logic [FETCH_BITS-1:0] table_fetch,
  input  logic                  table_last,

  input  logic                  zero_valid,
  input  logic [FETCH_BITS-1:0] zero_fetch,
  input  logic [FETCHES*2-1:0]  ft_components,

  input  logic [6:0]            port_left,
  input  logic [13:0]           buffer_left,
  input  logic                  booking_behind,

  output logic                  l1rsp_credit
);

  // Credits granted less beats received at the input register. The count
  // lags the input register by one edge, so the beat in it is taken off here.
  logic [7:0]            owed;
  logic                  consumed;
  logic                  held_any;

  // Credits used up by beats that answered no credited request, which are
  // granted again so that no credit leaks
  logic [7:0]            deficit;
  logic                  stray;
  logic                  regrant;
  logic [8:0]            pledged;
  logic                  room;

  // Predicted figures of the worst train, measured from the cycle in which
  // the last credited beat arrives
  logic [6:0]            backlog;
  logic [1:0][6:0]       buffer_wait;

  // Record at the walk pointer, kept in flops beside the per-tag table
  logic [FETCH_BITS-1:0] walk_fetch;
  logic                  walk_last;
  logic                  walk_owed;
  logic [2:0]            walk_components;
  logic                  walk_first;

  logic                  credit;
  logic                  walk_fill;
  logic [7:0]            walk_fill_mark;
  logic                  fill_credited;
  logic [FETCH_BITS-1:0] next_append;
  logic [FETCHES-1:0]    zero_known;

  logic [6:0]            walk_slot;
  logic [7:0]            walked_span;
  logic [7:0]            received_offset;
  logic                  answered;
  logic                  train;
  logic [1:0][6:0]       actual_wait;
  logic [6:0]            base_backlog;
  logic [1:0][6:0]       base_wait;
  logic [6:0]            aged_backlog;
  logic [1:0][6:0]       aged_wait;
  logic                  merge_busy;
  logic                  merge_pass;
  logic [6:0]            granted_backlog;

  logic                  zero_step;
  logic [2:0]            zero_components;
  logic                  fill_next;
  logic                  data_next;
  logic                  record_answered;
  logic                  request_waiting;
  logic                  record_newest;
  logic                  record_ready;
  logic                  record_books;
  logic                  record_pass;
  logic                  grant_record;
  logic                  skip_record;
  logic                  step_data;
  logic                  step_fill;
  logic                  grant;

  logic                  step_parity;
  logic                  step_books;
  logic [2:0]            step_components;
  logic [6:0]            step_backlog;
  logic [1:0]            wait_booked;
  logic [1:0][6:0]       wait_base;
  logic [6:0]            backlog_next;
  logic [1:0][6:0]       buffer_wait_next;

  logic                  record_here;
  logic                  record_after;
  logic [FETCH_BITS-1:0] here_fetch;
  logic                  here_last;
  logic                  here_owed;
  logic [FETCH_BITS-1:0] after_fetch;
  logic                  after_last;
  logic                  after_owed;

  // Subtract the gap and stop at zero
  function automatic logic [6:0] age(input logic [6:0] figure, input logic [1:0] gap);
    age = (figure > {5'b0, gap}) ? figure - {5'b0, gap} : 7'd0;
  endfunction

  // Account for the beat in the input register
  assign consumed = received & (owed != 8'd0);
  assign held_any = (owed > 8'd1) | ((owed == 8'd1) & !received);
  assign walked_span = walk_pointer - read_pointer;
  assign received_offset = {1'b0, received_slot - read_pointer[6:0]};
  assign answered = (beat_valid & (received_offset < walked_span)) | (beat_fill & fill_credited);
  assign stray = consumed & !answered;
  assign regrant = deficit != 8'd0;

  // Cap the credits at MAX_CREDITS. A stray beat at the cap frees no room,
  // because its credit is granted again through the deficit.
  assign pledged = {1'b0, owed} + {1'b0, deficit};
  assign room = (pledged < 9'(MAX_CREDITS)) | (consumed & !stray & (pledged == 9'(MAX_CREDITS)));

  // Take the predicted figures while a credited beat is owed or has just
  // arrived, and the actual writeback port otherwise. Age them to the new
  // beat's earliest arrival, one cycle after the train or two from now.
  assign train = (owed != 8'd0) | received | merge_busy;
  assign actual_wait[0] = buffer_left[6:0];
  assign actual_wait[1] = buffer_left[13:7];
  assign base_backlog = train ? backlog : port_left;
  assign base_wait = train ? buffer_wait : actual_wait;
  assign aged_backlog = train ? age(backlog, held_any ? 2'd1 : 2'd2) : age(port_left, 2'd2);
  assign aged_wait[0] = train ? age(buffer_wait[0], held_any ? 2'd1 : 2'd2) : age(actual_wait[0], 2'd2);
  assign aged_wait[1] = train ? age(buffer_wait[1], held_any ? 2'd1 : 2'd2) : age(actual_wait[1], 2'd2);

  // Step a zero-request fetch in its turn
  assign zero_step = zero_known[next_append];
  assign zero_components = {1'b0, ft_components[next_append*2 +: 2]} + 3'd1;

  // Find the oldest uncredited record
  assign walk_slot = walk_pointer[6:0];
  assign fill_next = walk_fill & (walk_fill_mark == walk_pointer);
  assign data_next = !fill_next & (walk_pointer != issue_pointer) & (walk_fetch == next_append);
  assign record_answered = fill_next ? (!fill_owed | beat_fill) : (!walk_owed | (beat_valid & (received_slot == walk_slot)));
  assign record_books = data_next & walk_last;
  assign walk_components = {1'b0, ft_components[walk_fetch*2 +: 2]} + 3'd1;

  // A request still at the L1 request port gets no credit yet. While no new
  // record is presented, the request at the port is the newest record. The
  // check does not wait for l1req_ready, which arrives late in the cycle, so
  // a request taken at this edge is credited from the next cycle.
  assign request_waiting = l1req_valid & !rec_valid;
  assign record_newest = fill_next ? (walk_pointer == issue_pointer) : ((walk_pointer + 8'd1 == issue_pointer) & !(walk_fill & (walk_fill_mark == issue_pointer)));

  // The actual figures lag by a cycle after a fetch that books several at
  // once, so no credit is taken from them then
  assign record_ready = (fill_next | data_next) & !zero_step & !regrant & (train | !booking_behind) & !(request_waiting & record_newest);

  // At M = 2 each data beat holds the merge for two cycles, so in the worst
  // train a beat can find the merge busy. A credit is granted only if its
  // beat then merges at most two cycles after arrival, from the queue while
  // the beats around it are written to the other bank. The delay is found
  // from the merge state and the credits still owed. The new beat is sampled
  // three edges after this cycle at the earliest, because the L1 sees the
  // credit one edge after it is registered. A fetch that the beat ends books
  // the port from its second merge cycle onwards.
  if (MERGE_WIDTH == 4) begin : g_whole_merge
    assign merge_busy = 1'b0;
    assign merge_pass = 1'b1;
    assign granted_backlog = aged_backlog;
  end else begin : g_half_merge
    logic [7:0] behind;
    logic [2:0] start;
    logic [1:0] delay;
    logic [6:0] floor;

    // Count the credits owed behind the input register. A stray beat there
    // still leaves its credit owed, because the deficit grants it again.
    assign behind = owed - {7'b0, consumed & !stray};

    // Find the cycles until the merge is free
    assign start = {2'b0, merge_second} + {merge_queued, 1'b0} + {beat_valid, 1'b0};

    // Delay the new beat behind the owed ones
    always_comb begin
      if (behind == 8'd0) begin
        merge_pass = 1'b1;
        delay = (start > 3'd3) ? 2'(start - 3'd3) : 2'd0;
      end else if (behind == 8'd1) begin
        merge_pass = start <= 3'd3;
        delay = (start == 3'd3) ? 2'd2 : 2'd1;
      end else begin
        merge_pass = (behind == 8'd2) & (start <= 3'd1);
        delay = 2'd2;
      end
    end

    assign merge_busy = merge_second | merge_queued;
    assign floor = {5'b0, delay} + 7'd1;
    assign granted_backlog = (record_books && (aged_backlog < floor)) ? floor : aged_backlog;
  end

  // Test the record against the worst train
  assign record_pass = fill_next | ((!walk_first | (aged_wait[walk_fetch[0]] == 7'd0)) & (!walk_last | (aged_backlog <= 7'(RETURN_SLACK))) & merge_pass);
  assign grant_record = record_ready & !record_answered & record_pass & room;

  // A request answered before its credit, out of order, is passed without one
  assign skip_record = record_ready & record_answered;
  assign step_data = data_next & (grant_record | skip_record);
  assign step_fill = fill_next & (grant_record | skip_record);
  assign grant = regrant | grant_record;

  // Load the predicted figures from the step taken in this cycle
  assign step_parity = zero_step ? next_append[0] : walk_fetch[0];
  assign step_books = zero_step | record_books;
  assign step_components = zero_step ? zero_components : walk_components;
  assign step_backlog = grant_record ? granted_backlog : base_backlog;

  always_comb begin
    if (zero_step || skip_record || grant_record) begin
      backlog_next = step_backlog + (step_books ? {4'b0, step_components} : 7'd0);
    end else begin
      backlog_next = backlog;
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_wait
    assign wait_booked[parity] = step_books & (step_parity == 1'(parity));
    assign wait_base[parity] = (grant_record & !zero_step) ? aged_wait[parity] : base_wait[parity];
    assign buffer_wait_next[parity] = !(zero_step | skip_record | grant_record) ? buffer_wait[parity] : wait_booked[parity] ? backlog_next : wait_base[parity];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      owed <= '0;
      deficit <= '0;
      credit <= 1'b0;
      backlog <= '0;
      buffer_wait <= '0;
    end else begin
      owed <= owed - {7'b0, consumed} + {7'b0, grant};
      deficit <= deficit + {7'b0, stray} - {7'b0, regrant};
      credit <= grant;
      backlog <= backlog_next;
      buffer_wait <= buffer_wait_next;
    end
  end

  // Carry this cycle's events into the records at and after the walk pointer
  assign record_here = rec_valid & !rec_fill & (rec_slot == walk_slot);
  assign record_after = rec_valid & !rec_fill & (rec_slot == table_slot);

  assign here_fetch = record_here ? rec_fetch : walk_fetch;
  assign here_last = record_here ? rec_last : walk_last;
  assign here_owed = (walk_owed & !(beat_valid & (received_slot == walk_slot))) | record_here;
  assign after_fetch = record_after ? rec_fetch : table_fetch;
  assign after_last = record_after ? rec_last : table_last;
  assign after_owed = (slot_owed[table_slot] & !(beat_valid & (received_slot == table_slot))) | record_after;

  // Walk the records in issue order
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_pointer <= '0;
      walk_fetch <= '0;
      walk_last <= 1'b0;
      walk_owed <= 1'b0;
      walk_first <= 1'b1;
      table_slot <= 7'd1;
      walk_fill <= 1'b0;
      walk_fill_mark <= '0;
      fill_credited <= 1'b0;
      next_append <= '0;
    end else begin
      if (step_data) begin
        walk_pointer <= walk_pointer + 8'd1;
        table_slot <= table_slot + 7'd1;
        walk_fetch <= after_fetch;
        walk_last <= after_last;
        walk_owed <= after_owed;
        walk_first <= walk_last;
      end else begin
        walk_fetch <= here_fetch;
        walk_last <= here_last;
        walk_owed <= here_owed;
      end
      if (rec_valid && rec_fill) begin
        walk_fill <= 1'b1;
        walk_fill_mark <= issue_pointer;
      end else if (step_fill) begin
        walk_fill <= 1'b0;
      end
      if (fill_next && grant_record) begin
        fill_credited <= 1'b1;
      end else if (beat_fill) begin
        fill_credited <= 1'b0;
      end
      if (zero_step || (step_data && walk_last)) begin
        next_append <= next_append + 1'b1;
      end
    end
  end

  // Note zero-request fetches
  always_ff @(posedge clk) begin
    if (core_reset) begin
      zero_known <= '0;
    end else begin
      for (int fetch = 0; fetch < FETCHES; fetch++) begin
        if (zero_valid && zero_fetch == FETCH_BITS'(fetch)) begin
          zero_known[fetch] <= 1'b1;
        end else if (zero_step && next_append == FETCH_BITS'(fetch)) begin
          zero_known[fetch] <= 1'b0;
        end
      end
    end
  end

  assign l1rsp_credit = credit & !core_reset;

endmodule
