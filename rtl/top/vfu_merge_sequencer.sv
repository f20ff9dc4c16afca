// Merge sequencer
module vfu_merge_sequencer
  import vfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic                  rec_valid,
  input  logic                  rec_fill,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            rec_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [FETCH_BITS-1:0] rec_fetch,
  input  logic                  rec_last,

  input  logic                  received,
  input  logic                  received_data,
  input  logic [6:0]            received_slot,
  input  logic                  beat_valid,
  input  logic [TAGS-1:0]       slot_owed,

  input  logic [7:0]            walk_pointer,
  input  logic [6:0]            table_slot,
  output logic [FETCH_BITS-1:0] table_fetch,
  output logic                  table_last,

  input  logic [FETCH_BITS-1:0] release_fetch,

  output logic                  merge_valid,
  output logic                  merge_bypass,
  output logic [6:0]            merge_slot,
  output logic [FETCH_BITS-1:0] merge_fetch,

  output logic [7:0]            read_pointer,
  output logic                  merge_second,
  output logic                  merge_queued,
  output logic                  slot_free,
  output logic                  done_next_valid,
  output logic [FETCH_BITS-1:0] done_next_fetch,
  output logic                  done_valid,
  output logic [FETCH_BITS-1:0] done_fetch
);

  logic [TAGS-1:0]                 present;
  logic [TAGS-1:0][FETCH_BITS-1:0] tag_fetch;
  logic [TAGS-1:0]                 tag_last;

  // State of the slot at the read pointer, kept beside the arrays so that
  // the merge decision starts from flops
  logic                  head_owed;
  logic                  head_present;
  logic [FETCH_BITS-1:0] head_fetch;
  logic                  head_last;

  logic [7:0]            walk_ahead;
  logic [6:0]            read_slot;
  logic [6:0]            after_slot;
  logic                  record_data;
  logic                  incoming;
  logic                  walked;
  logic                  buffer_free;
  logic                  go;
  logic                  bypass;
  logic                  bank_written;
  logic                  read;
  logic                  merge;
  logic                  write;

  logic                  record_at_head;
  logic                  record_at_after;
  logic                  owed_head_next;
  logic                  present_head_next;
  logic [FETCH_BITS-1:0] fetch_head_next;
  logic                  last_head_next;
  logic                  owed_after_next;
  logic                  present_after_next;
  logic [FETCH_BITS-1:0] fetch_after_next;
  logic                  last_after_next;

  assign read_slot = read_pointer[6:0];
  assign record_data = rec_valid & !rec_fill;
  assign incoming = received & received_data;

  // A merge waits for the credit logic to have passed its record. The distance
  // is registered a cycle late, so the merge of that cycle is taken off.
  assign walked = walk_ahead > {7'b0, slot_free};

  // Staging buffer fetch[0] is free when the fetch two before has issued
  // its last writeback command by the next edge. The writeback predicts its
  // pointer after that edge into a flop.
  assign buffer_free = (release_fetch == head_fetch) | (release_fetch == head_fetch - 1'b1);
  assign go = walked & buffer_free & !merge_second;

  // Decide the merge
  assign bypass = incoming & (received_slot == read_slot) & head_owed & go;
  assign bank_written = incoming & (received_slot[0] == read_slot[0]);
  assign read = !bypass & head_present & go & !bank_written;
  assign merge = bypass | read;
  assign write = beat_valid & !bypass;

  assign merge_valid = merge;
  assign merge_bypass = bypass;
  assign merge_slot = read_slot;
  assign merge_fetch = head_fetch;

  // At M = 2 each beat takes a second merge cycle, in which the slices place
  // element dwords 2 and 3 and no merge is decided. The fetch is done after it.
  if (MERGE_WIDTH == 4) begin : g_whole_merge
    assign merge_second = 1'b0;
    assign done_next_valid = merge & head_last;
    assign done_next_fetch = head_fetch;
  end else begin : g_half_merge
    logic                  second_last;
    logic [FETCH_BITS-1:0] second_fetch;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        merge_second <= 1'b0;
        second_last <= 1'b0;
        second_fetch <= '0;
      end else begin
        merge_second <= merge;
        second_last <= merge & head_last;
        second_fetch <= head_fetch;
      end
    end

    assign done_next_valid = second_last;
    assign done_next_fetch = second_fetch;
  end

  // The beat at the read pointer waits in the queue
  assign merge_queued = head_present;

  // Write the per-tag table from each record
  for (genvar slot = 0; slot < TAGS; slot++) begin : g_tag
    logic                  entry_clk;
    logic [FETCH_BITS-1:0] entry_fetch;
    logic                  entry_last;

    vfu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((record_data & (rec_tag[6:0] == 7'(slot))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_fetch <= rec_fetch;
      entry_last <= rec_last;
    end

    assign tag_fetch[slot] = entry_fetch;
    assign tag_last[slot] = entry_last;
  end

  // Set and clear the presence bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      present <= '0;
    end else begin
      for (int slot = 0; slot < TAGS; slot++) begin
        if (write && received_slot == 7'(slot)) begin
          present[slot] <= 1'b1;
        end else if (read && read_slot == 7'(slot)) begin
          present[slot] <= 1'b0;
        end
      end
    end
  end

  // Carry this cycle's events into the copies of the slots at and after the
  // read pointer
  assign record_at_head = record_data & (rec_tag[6:0] == read_slot);
  assign record_at_after = record_data & (rec_tag[6:0] == after_slot);

  assign owed_head_next = (head_owed & !(beat_valid & (received_slot == read_slot))) | record_at_head;
  assign present_head_next = head_present | (write & (received_slot == read_slot));
  assign fetch_head_next = record_at_head ? rec_fetch : head_fetch;
  assign last_head_next = record_at_head ? rec_last : head_last;

  assign owed_after_next = (slot_owed[after_slot] & !(beat_valid & (received_slot == after_slot))) | record_at_after;
  assign present_after_next = present[after_slot] | (write & (received_slot == after_slot));
  assign fetch_after_next = record_at_after ? rec_fetch : tag_fetch[after_slot];
  assign last_after_next = record_at_after ? rec_last : tag_last[after_slot];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= '0;
      after_slot <= 7'd1;
      head_owed <= 1'b0;
      head_present <= 1'b0;
      head_fetch <= '0;
      head_last <= 1'b0;
    end else if (merge) begin
      read_pointer <= read_pointer + 8'd1;
      after_slot <= after_slot + 7'd1;
      head_owed <= owed_after_next;
      head_present <= present_after_next;
      head_fetch <= fetch_after_next;
      head_last <= last_after_next;
    end else begin
      head_owed <= owed_head_next;
      head_present <= present_head_next;
      head_fetch <= fetch_head_next;
      head_last <= last_head_next;
    end
  end

  // Register the merge events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_ahead <= '0;
      slot_free <= 1'b0;
      done_valid <= 1'b0;
      done_fetch <= '0;
    end else begin
      walk_ahead <= walk_pointer - read_pointer;
      slot_free <= merge;
      done_valid <= done_next_valid;
      done_fetch <= done_next_fetch;
    end
  end

  // Read for the credit logic
  assign table_fetch = tag_fetch[table_slot];
  assign table_last = tag_last[table_slot];

endmodule
