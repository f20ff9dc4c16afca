// Geyser-VFU top-level testbench
`timescale 1ns/1ps
module geyser_vfu_tb;

  import geyser_vfu_reference::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int RETURN_BOUND = 11;
  localparam int DATA_TAGS = 128;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int STALL_LIMIT = 4000;

  // Clocks and resets
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // Operand port
  logic          op_valid;
  logic          op_ready;
  logic [63:0]   op_instr;
  logic [1023:0] op_index;

  // Writeback port
  logic          wb_valid;
  logic [31:0]   wb_mask;
  logic [7:0]    wb_dest;
  logic [1023:0] wb_data;

  // L1 ports
  logic          l1req_valid;
  logic          l1req_ready;
  logic [47:0]   l1req_addr;
  logic [7:0]    l1req_tag;
  logic          l1rsp_valid;
  logic [7:0]    l1rsp_tag;
  logic [511:0]  l1rsp_data;
  logic          l1rsp_credit;

  // Ring and scan
  logic          ring_in_valid;
  logic [7:0]    ring_in_data;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic          scan_en;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;

  // L1 model settings and counters
  int            l1_latency_min;
  int            l1_latency_max;
  int            l1_ready_percent;
  logic          l1_hold;
  int            l1_reorder_percent;
  int            l1_stray_percent;
  int            l1_duplicate_percent;
  logic          l1_hold_all;
  logic          l1_late_enable;
  logic [7:0]    l1_late_tag;
  logic          l1_stray_fill;
  int            l1_credit_delay;
  logic [1:0]    l1_beat_kind;
  int            l1_credits_held;
  int            l1_owed_count;
  longint        l1_credits_granted;
  longint        l1_beats_sent;
  int            l1_reorders;
  int            l1_strays;
  int            l1_duplicates;
  int            l1_excess_cycles;

  geyser_vfu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_instr       (op_instr),
    .op_index       (op_index),
    .wb_valid       (wb_valid),
    .wb_mask        (wb_mask),
    .wb_dest        (wb_dest),
    .wb_data        (wb_data),
    .l1req_valid    (l1req_valid),
    .l1req_ready    (l1req_ready),
    .l1req_addr     (l1req_addr),
    .l1req_tag      (l1req_tag),
    .l1rsp_valid    (l1rsp_valid),
    .l1rsp_tag      (l1rsp_tag),
    .l1rsp_data     (l1rsp_data),
    .l1rsp_credit   (l1rsp_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  vfu_l1_model u_l1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .l1req_valid       (l1req_valid),
    .l1req_ready       (l1req_ready),
    .l1req_addr        (l1req_addr),
    .l1req_tag         (l1req_tag),
    .l1rsp_valid       (l1rsp_valid),
    .l1rsp_tag         (l1rsp_tag),
    .l1rsp_data        (l1rsp_data),
    .l1rsp_credit      (l1rsp_credit),
    .latency_min       (l1_latency_min),
    .latency_max       (l1_latency_max),
    .ready_percent     (l1_ready_percent),
    .hold_mode         (l1_hold),
    .reorder_percent   (l1_reorder_percent),
    .stray_percent     (l1_stray_percent),
    .duplicate_percent (l1_duplicate_percent),
    .hold_all          (l1_hold_all),
    .late_enable       (l1_late_enable),
    .late_tag          (l1_late_tag),
    .stray_fill        (l1_stray_fill),
    .credit_delay      (l1_credit_delay),
    .beat_kind         (l1_beat_kind),
    .credits_held      (l1_credits_held),
    .owed_count        (l1_owed_count),
    .credits_granted   (l1_credits_granted),
    .beats_sent        (l1_beats_sent),
    .reorders          (l1_reorders),
    .strays            (l1_strays),
    .duplicates        (l1_duplicates),
    .excess_cycles     (l1_excess_cycles)
  );

  vfu_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Expected state

  class fetch_record;
    int id;
    instruction_t instruction;
    descriptor_t descriptor;
    int components;
    logic [7:0] dest;
    logic [31:0] mask;
    logic [1023:0] data [4];
    int requests;
    int beats_seen;
    longint last_beat_edge;
    logic fill_pending;
    logic latency_checked;
    logic issue_checked;
    int requests_issued;
    longint first_request_edge;
    logic fill_between;
  endclass

  typedef struct {
    logic [47:0] address;
    logic [7:0]  tag;
    int          fetch_id;
  } request_t;

  typedef struct {
    instruction_t  instruction;
    logic [1023:0] indices;
    int            promised;
  } operation_t;

  // Scheduler
  operation_t operation_queue [$];
  logic offered;
  int op_gap_percent;
  longint instructions_taken;
  longint instructions_lost;

  // Reference state of the unit
  logic cache_valid [128];
  logic [2:0] cache_tag [128];
  descriptor_t cache_content [128];
  logic [6:0] next_data_tag;
  int next_fetch_id;
  fetch_record writeback_queue [$];
  fetch_record fetches [int];
  request_t data_requests [$];
  request_t fill_requests [$];
  int tag_fetch [128];
  int writeback_component;
  longint first_writeback_edge [int];

  // Register model
  logic [47:0] table_base_model;
  logic enable_model;
  logic enable_uncertain;
  logic [1:0] status_model;

  // Core-side bookkeeping
  longint cycle;
  longint core_first_low_edge;
  longint core_end_edge;
  logic core_low_before;
  logic core_reset_has_acted;
  logic latency_checking;
  int return_latency_max;
  logic issue_checking;
  int issuing_fetch;
  longint issue_fetches_checked;
  longint issue_fetches_excluded;
  int tags_booked;
  int tags_promised;
  longint writebacks_seen;
  longint fetches_completed;
  longint last_progress_edge;
  int beat_train;
  int first_take_after_reset;
  int longest_beat_train;
  longint ring_replies_before;
  logic [4:0] transfers_now;
  logic request_waiting;
  logic [47:0] request_waiting_address;
  logic [7:0] request_waiting_tag;
  longint max_cycles;
  string test_name;
  int seed;

  localparam int TRANSFER_OPERAND = 0;
  localparam int TRANSFER_WRITEBACK = 1;
  localparam int TRANSFER_REQUEST = 2;
  localparam int TRANSFER_CREDIT = 3;
  localparam int TRANSFER_BEAT = 4;

  fetch_expectation expectation;

  // What the checked fetches covered
  int covered_format [4][8];
  longint covered_misses;
  longint covered_invalidates;
  longint covered_straddles;
  longint covered_past_count;
  longint covered_empty;
  longint covered_requests;

  // Clocks

  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Reference model of the front end

  task automatic flush_core();
    writeback_queue.delete();
    fetches.delete();
    data_requests.delete();
    fill_requests.delete();
    writeback_component = 0;
    for (int i = 0; i < 128; i++) begin
      cache_valid[i] = 1'b0;
      tag_fetch[i] = -1;
    end
    next_data_tag = 0;
    tags_booked = 0;
    tags_promised = 0;
    table_base_model = 0;
    enable_model = 1'b0;
    status_model = 0;
    request_waiting = 1'b0;
    first_take_after_reset = -1;
    issuing_fetch = -1;
  endtask

  task automatic take_instruction(operation_t operation);
    instruction_t instruction;
    logic [6:0] entry;
    fetch_record record;
    instruction = operation.instruction;
    instructions_taken = instructions_taken + 1;

    if (!enable_model && !enable_uncertain) begin
      fail($sformatf("cycle %0d: instruction taken while CONTROL.ENABLE is clear", cycle));
    end

    // Invalidate
    if (instruction.opcode) begin
      covered_invalidates = covered_invalidates + 1;
      for (int i = 0; i < 128; i++) begin
        cache_valid[i] = 1'b0;
      end
      return;
    end

    // Descriptor lookup, with a fill on a miss
    record = new;
    record.id = next_fetch_id;
    next_fetch_id = next_fetch_id + 1;
    record.fill_pending = 1'b0;
    entry = instruction.index[6:0];
    if (!cache_valid[entry] || cache_tag[entry] != instruction.index[9:7]) begin
      cache_valid[entry] = 1'b1;
      cache_tag[entry] = instruction.index[9:7];
      cache_content[entry] = read_descriptor(table_base_model, int'(instruction.index));
      fill_requests.push_back('{address: {table_base_model[47:6] + 42'(instruction.index[9:2]), 6'd0},
                                tag: {1'b1, entry}, fetch_id: record.id});
      record.fill_pending = 1'b1;
      covered_misses = covered_misses + 1;
    end

    // Requests and writebacks
    expectation.build(instruction, operation.indices, cache_content[entry]);
    record.instruction = instruction;
    record.descriptor = cache_content[entry];
    record.components = expectation.components;
    record.dest = expectation.dest;
    record.mask = expectation.mask;
    for (int c = 0; c < 4; c++) begin
      record.data[c] = expectation.data[c];
    end
    record.requests = expectation.lines.size();
    covered_format[cache_content[entry].size][cache_content[entry].number_type] += 1;
    covered_straddles = covered_straddles + longint'($countones(expectation.straddle));
    covered_past_count = covered_past_count + longint'($countones(instruction.mask & ~expectation.live));
    covered_empty = covered_empty + ((record.requests == 0) ? 1 : 0);
    covered_requests = covered_requests + longint'(record.requests);
    record.beats_seen = 0;
    record.last_beat_edge = 0;
    record.latency_checked = latency_checking;
    record.issue_checked = issue_checking && record.requests > 1 && expectation.heads == record.requests;

    // The coalescer stops picking at the last free tag, and a tag is freed when its beat merges,
    // which is before its fetch's last writeback. The fetches before this one therefore hold at
    // most tags_booked tags from now on, and only a fetch whose requests fit in the rest is sure
    // never to wait for a tag; the others are left out of the issue-rate check.
    if (record.issue_checked && tags_booked + record.requests > DATA_TAGS) begin
      record.issue_checked = 1'b0;
      issue_fetches_excluded = issue_fetches_excluded + 1;
    end
    tags_booked = tags_booked + record.requests;
    tags_promised = tags_promised - operation.promised;
    record.requests_issued = 0;
    record.first_request_edge = 0;
    record.fill_between = 1'b0;
    foreach (expectation.lines[i]) begin
      data_requests.push_back('{address: {expectation.lines[i], 6'd0}, tag: {1'b0, next_data_tag}, fetch_id: record.id});
      next_data_tag = next_data_tag + 7'd1;
    end
    writeback_queue.push_back(record);
    fetches[record.id] = record;
  endtask

  // Port checks

  task automatic check_request();
    request_t expected;
    if (l1req_addr[5:0] != 0) begin
      fail($sformatf("cycle %0d: request address %h is not line aligned", cycle, l1req_addr));
    end
    if (l1req_tag[7]) begin
      if (fill_requests.size() == 0) begin
        fail($sformatf("cycle %0d: unexpected fill request %h tag %h", cycle, l1req_addr, l1req_tag));
        return;
      end
      expected = fill_requests.pop_front();
      if (l1req_addr != expected.address || l1req_tag != expected.tag) begin
        fail($sformatf("cycle %0d: fill request %h tag %h, expected %h tag %h", cycle, l1req_addr, l1req_tag,
                       expected.address, expected.tag));
      end
      if (fetches.exists(expected.fetch_id)) begin
        fetches[expected.fetch_id].fill_pending = 1'b0;
      end
      if (issuing_fetch >= 0 && fetches.exists(issuing_fetch)) begin
        fetches[issuing_fetch].fill_between = 1'b1;
      end
    end else begin
      if (data_requests.size() == 0) begin
        fail($sformatf("cycle %0d: unexpected data request %h tag %h", cycle, l1req_addr, l1req_tag));
        return;
      end
      expected = data_requests.pop_front();
      if (l1req_addr != expected.address || l1req_tag != expected.tag) begin
        fail($sformatf("cycle %0d: data request %h tag %h for fetch %0d, expected %h tag %h", cycle, l1req_addr,
                       l1req_tag, expected.fetch_id, expected.address, expected.tag));
      end
      if (fetches.exists(expected.fetch_id) && fetches[expected.fetch_id].fill_pending) begin
        fail($sformatf("cycle %0d: data request of fetch %0d ahead of its descriptor fill", cycle, expected.fetch_id));
      end
      tag_fetch[expected.tag[6:0]] = expected.fetch_id;
      if (fetches.exists(expected.fetch_id)) begin
        check_issue_rate(fetches[expected.fetch_id]);
      end
    end
  endtask

  // Judge the issue rate of fetches taken with issue_checking set. A fetch in which every line
  // has one run head issues its requests in consecutive cycles while the L1 is always ready.
  task automatic check_issue_rate(fetch_record record);
    int span;
    if (record.requests_issued == 0) begin
      record.first_request_edge = cycle;
    end
    record.requests_issued = record.requests_issued + 1;
    issuing_fetch = (record.requests_issued < record.requests) ? record.id : -1;
    if (!record.issue_checked || record.requests_issued < record.requests) begin
      return;
    end
    span = int'(cycle - record.first_request_edge);
    if (record.fill_between) begin
      fail($sformatf("cycle %0d: a fill request came between the requests of fetch %0d, so its issue rate can't be judged",
                     cycle, record.id));
    end else if (span != record.requests - 1) begin
      fail($sformatf("cycle %0d: fetch %0d issued its %0d requests over %0d cycles, expected back to back",
                     cycle, record.id, record.requests, span + 1));
    end
    issue_fetches_checked = issue_fetches_checked + 1;
  endtask

  task automatic check_beat();
    int id;
    if (l1rsp_tag[7] || l1_beat_kind != 2'd0) begin
      return;
    end
    id = tag_fetch[l1rsp_tag[6:0]];
    if (id < 0 || !fetches.exists(id)) begin
      return;
    end
    fetches[id].beats_seen = fetches[id].beats_seen + 1;
    fetches[id].last_beat_edge = cycle;
  endtask

  function automatic string lane_differences(logic [1023:0] seen, logic [1023:0] expected);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int lane = 0; lane < 32; lane++) begin
      if (seen[32*lane +: 32] != expected[32*lane +: 32] && shown < 4) begin
        text = {text, $sformatf(" lane %0d %h expected %h", lane, seen[32*lane +: 32], expected[32*lane +: 32])};
        shown = shown + 1;
      end
    end
    return text;
  endfunction

  task automatic check_writeback();
    fetch_record record;
    int latency;
    if (!wb_valid) begin
      if (writeback_component != 0) begin
        fail($sformatf("cycle %0d: fetch %0d stopped after %0d of %0d components", cycle, writeback_queue[0].id,
                       writeback_component, writeback_queue[0].components));
        writeback_component = 0;
        tags_booked = tags_booked - writeback_queue[0].requests;
        void'(writeback_queue.pop_front());
      end
      return;
    end
    writebacks_seen = writebacks_seen + 1;
    if (writeback_queue.size() == 0) begin
      fail($sformatf("cycle %0d: unexpected writeback dest %h mask %h", cycle, wb_dest, wb_mask));
      return;
    end
    record = writeback_queue[0];

    // Return-path bound on the first component
    if (writeback_component == 0) begin
      first_writeback_edge[record.id] = cycle;
      if (record.requests > 0) begin
        if (record.beats_seen < record.requests) begin
          fail($sformatf("cycle %0d: fetch %0d writes back after %0d of its %0d beats", cycle, record.id,
                         record.beats_seen, record.requests));
        end else begin
          latency = int'(cycle - record.last_beat_edge);
          if (latency > return_latency_max && record.latency_checked) begin
            return_latency_max = latency;
          end
          if (record.latency_checked && latency > RETURN_BOUND) begin
            fail($sformatf("cycle %0d: fetch %0d first writeback %0d cycles after its last beat (cycle %0d), above %0d",
                           cycle, record.id, latency, record.last_beat_edge, RETURN_BOUND));
          end
        end
      end
    end

    if (wb_dest != record.dest + 8'(writeback_component) || wb_mask != record.mask) begin
      fail($sformatf("cycle %0d: fetch %0d component %0d dest %h mask %h, expected dest %h mask %h", cycle, record.id,
                     writeback_component, wb_dest, wb_mask, record.dest + 8'(writeback_component), record.mask));
    end
    if (wb_data != record.data[writeback_component]) begin
      fail($sformatf("cycle %0d: fetch %0d component %0d data mismatch (size %0d type %0d):%s", cycle, record.id,
                     writeback_component, record.descriptor.size, record.descriptor.number_type,
                     lane_differences(wb_data, record.data[writeback_component])));
    end

    writeback_component = writeback_component + 1;
    if (writeback_component == record.components) begin
      writeback_component = 0;
      void'(writeback_queue.pop_front());
      tags_booked = tags_booked - record.requests;
      fetches.delete(record.id);
      fetches_completed = fetches_completed + 1;
    end
  endtask

  // Core-side monitor and scheduler, one process so that the order is fixed

  always @(posedge clk) begin
    logic held;
    logic taken;

    cycle = cycle + 1;
    transfers_now = 0;

    // Track the core reset from the sampled pin
    if (!rst_n) begin
      if (!core_low_before) begin
        core_first_low_edge = cycle;
        core_end_edge = NEVER;
      end
      if (cycle == core_first_low_edge + 2) begin
        core_reset_has_acted = 1'b1;
        flush_core();
      end
    end else if (core_low_before) begin
      core_end_edge = cycle + 2;
    end
    core_low_before = !rst_n;

    held = cycle >= core_first_low_edge + 2 && cycle < core_end_edge;
    taken = 1'b0;

    if (core_reset_has_acted) begin
      if (held) begin
        if (op_ready || wb_valid || l1req_valid || l1rsp_credit) begin
          fail($sformatf("cycle %0d: port active during core reset (op_ready %b wb_valid %b l1req_valid %b l1rsp_credit %b)",
                         cycle, op_ready, wb_valid, l1req_valid, l1rsp_credit));
        end
      end else begin
        // Operand port
        if (op_valid && op_ready) begin
          transfers_now[TRANSFER_OPERAND] = 1'b1;
          taken = 1'b1;
          last_progress_edge = cycle;
          if (rst_n) begin
            if (first_take_after_reset < 0 && cycle >= core_end_edge) begin
              first_take_after_reset = int'(cycle - core_end_edge);
            end
            take_instruction(operation_queue[0]);
          end else begin
            instructions_lost = instructions_lost + 1;
          end
        end

        // L1 request, ignored by the L1 while rst_n is low
        if (l1req_valid && rst_n) begin
          if (request_waiting && (l1req_addr != request_waiting_address || l1req_tag != request_waiting_tag)) begin
            fail($sformatf("cycle %0d: request changed from %h tag %h to %h tag %h before the L1 took it", cycle,
                           request_waiting_address, request_waiting_tag, l1req_addr, l1req_tag));
          end
          if (l1req_ready) begin
            transfers_now[TRANSFER_REQUEST] = 1'b1;
            last_progress_edge = cycle;
            check_request();
            request_waiting = 1'b0;
          end else begin
            request_waiting = 1'b1;
            request_waiting_address = l1req_addr;
            request_waiting_tag = l1req_tag;
          end
        end else if (request_waiting && rst_n) begin
          fail($sformatf("cycle %0d: request %h tag %h withdrawn before the L1 took it", cycle, request_waiting_address,
                         request_waiting_tag));
          request_waiting = 1'b0;
        end
        if (l1rsp_credit && rst_n) begin
          transfers_now[TRANSFER_CREDIT] = 1'b1;
        end

        // L1 return
        if (l1rsp_valid) begin
          transfers_now[TRANSFER_BEAT] = 1'b1;
          last_progress_edge = cycle;
          check_beat();
        end
        beat_train = l1rsp_valid ? beat_train + 1 : 0;
        if (beat_train > longest_beat_train) begin
          longest_beat_train = beat_train;
        end

        // Writeback
        if (wb_valid) begin
          transfers_now[TRANSFER_WRITEBACK] = 1'b1;
          last_progress_edge = cycle;
        end
        check_writeback();
      end
    end

    // Offer the next instruction, held stable until it is taken
    if (taken) begin
      void'(operation_queue.pop_front());
      offered = 1'b0;
    end
    if (!offered && operation_queue.size() > 0 && $urandom_range(99) >= op_gap_percent) begin
      offered = 1'b1;
      op_valid <= 1'b1;
      op_instr <= operation_queue[0].instruction;
      op_index <= operation_queue[0].indices;
    end else if (!offered) begin
      op_valid <= 1'b0;
      op_instr <= {$urandom(), $urandom()};
      op_index[31:0] <= $urandom();
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (core_idle() || u_ring.replies_received != ring_replies_before) begin
      last_progress_edge = cycle;
    end
    ring_replies_before = u_ring.replies_received;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      finish_run();
    end
    if (core_reset_has_acted && rst_n && !core_idle() && cycle > last_progress_edge + longint'(STALL_LIMIT)) begin
      fail($sformatf("watchdog: no progress for %0d cycles (%0d instructions queued, %0d fetches to write back, %0d requests and %0d fills expected, L1 owes %0d beats and holds %0d credits)",
                     STALL_LIMIT, operation_queue.size(), writeback_queue.size(), data_requests.size(),
                     fill_requests.size(), l1_owed_count, l1_credits_held));
      finish_run();
    end
    if (errors > 200) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  function automatic logic core_idle();
    return operation_queue.size() == 0 && writeback_queue.size() == 0 && data_requests.size() == 0
           && fill_requests.size() == 0 && l1_owed_count == 0;
  endfunction

  // Test steps

  task automatic finish_run();
    $display("run %0s: %0d cycles, %0d instructions taken, %0d lost to resets, %0d fetches and %0d writebacks checked",
             test_name, cycle, instructions_taken, instructions_lost, fetches_completed, writebacks_seen);
    $display("fetches: %0d data requests, %0d descriptor misses, %0d invalidates, %0d straddling lanes, %0d masked-on lanes at or past the record count, %0d fetches with no request",
             covered_requests, covered_misses, covered_invalidates, covered_straddles, covered_past_count, covered_empty);
    $display("L1: %0d credits granted, %0d beats sent (%0d stray, %0d duplicate, %0d reordered), %0d credits held at the end",
             l1_credits_granted, l1_beats_sent, l1_strays, l1_duplicates, l1_reorders, l1_credits_held);
    if (l1_excess_cycles > 0) begin
      $display("L1: held more credits than owed beats in %0d cycles", l1_excess_cycles);
    end
    $display("ring: %0d replies, %0d packets forwarded", u_ring.replies_received, u_ring.packets_forwarded);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (!core_idle()) begin
      @(posedge clk);
      if (cycle > start + longint'(limit)) begin
        fail($sformatf("cycle %0d: not idle after %0d cycles (%0d queued, %0d to write back, L1 owes %0d)", cycle, limit,
                       operation_queue.size(), writeback_queue.size(), l1_owed_count));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_queue_below(int count);
    while (operation_queue.size() >= count) begin
      @(posedge clk);
    end
  endtask

  task automatic push_operation(instruction_t instruction, logic [1023:0] indices);
    operation_queue.push_back('{instruction: instruction, indices: indices, promised: 0});
  endtask

  task automatic push_invalidate();
    instruction_t instruction;
    instruction = {$urandom(), $urandom()};
    instruction.opcode = 1'b1;
    instruction.reserved = 1'b0;
    push_operation(instruction, {32{$urandom()}});
  endtask

  function automatic logic [1023:0] consecutive_indices(logic [31:0] first, int step);
    logic [1023:0] indices;
    for (int lane = 0; lane < 32; lane++) begin
      indices[32*lane +: 32] = first + 32'(lane * step);
    end
    return indices;
  endfunction

  // Lanes 4k to 4k+3 read four consecutive records, so every lane falls in one line
  function automatic logic [1023:0] quad_indices(logic [31:0] first);
    logic [1023:0] indices;
    for (int lane = 0; lane < 32; lane++) begin
      indices[32*lane +: 32] = first + 32'(lane % 4);
    end
    return indices;
  endfunction

  task automatic set_l1(int latency_min, int latency_max, int ready_percent, logic hold);
    l1_latency_min = latency_min;
    l1_latency_max = latency_max;
    l1_ready_percent = ready_percent;
    l1_hold = hold;
  endtask

  // Ring accesses with the register model
  task automatic ring_write(int register_number, logic [31:0] value);
    logic [31:0] reply;
    logic replied;
    if (register_number == REGISTER_CONTROL) begin
      enable_uncertain = 1'b1;
    end
    u_ring.access(2'd1, 6'(register_number), 8'd0, value, reply, replied);
    if (!replied) begin
      // Issue it again, so that one lost reply does not spoil the rest of the run
      u_ring.access(2'd1, 6'(register_number), 8'd0, value, reply, replied);
    end
    if (!replied) begin
      return;
    end
    case (register_number)
      REGISTER_TABLE_BASE_LO: table_base_model[31:6] = value[31:6];
      REGISTER_TABLE_BASE_HI: table_base_model[47:32] = value[15:0];
      REGISTER_CONTROL: begin
        enable_model = value[0];
        enable_uncertain = 1'b0;
      end
      REGISTER_STATUS: status_model = status_model & ~value[1:0];
      default: ;
    endcase
  endtask

  function automatic logic [31:0] register_model(int register_number);
    case (register_number)
      REGISTER_TABLE_BASE_LO: return {table_base_model[31:6], 6'd0};
      REGISTER_TABLE_BASE_HI: return {16'd0, table_base_model[47:32]};
      REGISTER_CONTROL: return {31'd0, enable_model};
      REGISTER_STATUS: return {30'd0, status_model};
      default: return 0;
    endcase
  endfunction

  task automatic ring_read(int register_number, output logic [31:0] value, output logic replied);
    u_ring.access(2'd0, 6'(register_number), 8'd0, 32'd0, value, replied);
  endtask

  // A read that must be answered. The ring master reports a lost reply, and the read is issued again.
  task automatic ring_read_once_more(int register_number, output logic [31:0] value);
    logic replied;
    ring_read(register_number, value, replied);
    if (!replied) begin
      ring_read(register_number, value, replied);
    end
  endtask

  task automatic ring_check(int register_number);
    logic [31:0] value;
    logic replied;
    ring_read(register_number, value, replied);
    if (!replied) begin
      ring_read(register_number, value, replied);
    end
    if (replied && value != register_model(register_number)) begin
      fail($sformatf("cycle %0d: register %0d reads %h, expected %h", cycle, register_number, value,
                     register_model(register_number)));
    end
  endtask

  task automatic configure(logic [47:0] table_base);
    ring_write(REGISTER_TABLE_BASE_LO, {table_base[31:6], 6'($urandom())});
    ring_write(REGISTER_TABLE_BASE_HI, {16'($urandom()), table_base[47:32]});
    ring_write(REGISTER_CONTROL, 32'd1);
  endtask

  task automatic check_status_and_clear(logic [1:0] expected);
    status_model = expected;
    ring_check(REGISTER_STATUS);
    if (expected != 0) begin
      ring_write(REGISTER_STATUS, {30'd0, expected});
      ring_check(REGISTER_STATUS);
    end
  endtask

  // Power-up: both resets at their minimum length. The reset runs make their first
  // accesses at once; the others let the ring sit idle for a few cycles first.
  task automatic power_up(logic access_at_once);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(period_ns * (0.1 + 0.8 * real'($urandom_range(99)) / 100.0));
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(ring_period_ns * (0.1 + 0.8 * real'($urandom_range(99)) / 100.0));
        ring_rst_n = 1'b1;
      end
    join
    if (!access_at_once) begin
      repeat (8) @(posedge ring_clk);
    end
  endtask

  // Core reset pulse, offset_ns after a clk edge
  task automatic pulse_core_reset(int low_cycles, real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int low_cycles, real offset_ns);
    @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b1;
  endtask

  function automatic real random_offset();
    return period_ns * (0.1 + 0.8 * real'($urandom_range(99)) / 100.0);
  endfunction

  function automatic real random_ring_offset();
    return ring_period_ns * (0.1 + 0.8 * real'($urandom_range(99)) / 100.0);
  endfunction

  // Stimulus

  // A vec4 FP32 descriptor with 64-byte aligned base
  function automatic descriptor_t vec4_descriptor(logic [47:0] base);
    return make_descriptor(base, 32'h0100_0000, 16'd16, 2, 4, 4);
  endfunction

  function automatic descriptor_t random_descriptor(int size, int number_type);
    descriptor_t descriptor;
    int size_bytes;
    int element_bytes;
    int choice;
    descriptor = {$urandom(), $urandom(), $urandom(), $urandom()};
    descriptor.size = 2'(size);
    descriptor.number_type = 3'(number_type);
    size_bytes = (descriptor.size == 0) ? 1 : (descriptor.size == 1) ? 2 : 4;
    element_bytes = (descriptor.size == 3) ? 4 : size_bytes * (int'(descriptor.components) + 1);

    choice = $urandom_range(9);
    case (choice)
      0: descriptor.stride = 0;
      1: descriptor.stride = 16'(element_bytes);
      2: descriptor.stride = 16'($urandom_range(64) * size_bytes);
      3: descriptor.stride = 16'($urandom_range(7));
      4: descriptor.stride = 16'($urandom_range(4) * 64);
      5: descriptor.stride = 16'($urandom());
      default: descriptor.stride = 16'(element_bytes * $urandom_range(3, 1));
    endcase

    choice = $urandom_range(9);
    case (choice)
      0: descriptor.count = 0;
      1, 2: descriptor.count = $urandom_range(40, 1);
      3: descriptor.count = $urandom();
      default: descriptor.count = $urandom_range(100000, 30);
    endcase

    choice = $urandom_range(9);
    if (choice == 0) begin
      descriptor.base = 48'hFFFF_FFFF_FFFF - 48'($urandom_range(600));
    end else if (choice < 3) begin
      descriptor.base = {$urandom(), $urandom()} & ~48'(size_bytes - 1) & ~48'h3F;
    end else begin
      descriptor.base = 48'({$urandom(), $urandom()}) & ~48'(size_bytes - 1);
    end
    if ($urandom_range(9) == 0) begin
      descriptor.base[1:0] = 2'($urandom());
    end
    return descriptor;
  endfunction

  function automatic logic [1023:0] random_indices(descriptor_t descriptor);
    logic [1023:0] indices;
    logic [31:0] limit;
    logic [31:0] start;
    int choice;
    limit = (descriptor.count > 32'd100000) ? 32'd100000 : descriptor.count;
    start = 32'($urandom_range(int'(limit) + 8));
    choice = $urandom_range(7);
    for (int lane = 0; lane < 32; lane++) begin
      case (choice)
        0, 1: indices[32*lane +: 32] = start + 32'(lane);
        2: indices[32*lane +: 32] = start + 32'(lane / 4);
        3: indices[32*lane +: 32] = start;
        4: indices[32*lane +: 32] = start + 32'(31 - lane);
        5: indices[32*lane +: 32] = start + 32'(lane * $urandom_range(5));
        6: indices[32*lane +: 32] = $urandom();
        default: indices[32*lane +: 32] = 32'($urandom_range(int'(limit) + 16));
      endcase
    end
    return indices;
  endfunction

  function automatic logic [31:0] random_mask();
    int choice;
    choice = $urandom_range(19);
    case (choice)
      0: return 32'd0;
      1: return 32'd1 << $urandom_range(31);
      2, 3, 4, 5, 6: return $urandom();
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic int random_descriptor_index();
    int index;
    index = $urandom_range(1023);
    if (index[6:0] == 7'd127) begin
      index = index - 1;
    end
    return index;
  endfunction

  // Random fetches over a pool of descriptor indices
  int pool [$];

  task automatic build_pool(int count, logic [47:0] table_base, logic aliases);
    int index;
    logic taken [128];
    pool.delete();
    for (int i = 0; i < 128; i++) begin
      taken[i] = 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      index = random_descriptor_index();
      if (aliases && i > 0 && $urandom_range(3) == 0) begin
        // Pair some entries with an alias that shares their cache entry
        index = (pool[$urandom_range(pool.size() - 1)] + 128 * $urandom_range(7, 1)) % 1024;
      end else begin
        while (taken[index % 128] || index % 128 == 127) begin
          index = (index + 1) % 1024;
        end
      end
      taken[index % 128] = 1'b1;
      pool.push_back(index);

      // Cycle through every size and type code
      write_descriptor(table_base, index, random_descriptor(i % 4, (i / 4) % 8));
    end
  endtask

  task automatic push_random_fetch();
    int index;
    descriptor_t descriptor;
    logic [11:0] offset;
    int size_bytes;
    index = pool[$urandom_range(pool.size() - 1)];
    descriptor = read_descriptor(table_base_model, index);
    size_bytes = (descriptor.size == 0) ? 1 : (descriptor.size == 1) ? 2 : 4;
    offset = ($urandom_range(3) == 0) ? 12'($urandom()) : 12'($urandom_range(1023) * size_bytes);
    push_operation(make_fetch(index, random_mask(), 8'($urandom()), offset), random_indices(descriptor));
  endtask

  task automatic random_traffic(int operations, int invalidate_percent);
    for (int i = 0; i < operations; i++) begin
      wait_queue_below(4);
      if ($urandom_range(99) < invalidate_percent) begin
        push_invalidate();
      end else begin
        push_random_fetch();
      end
    end
  endtask

  // Coalesced vec4 FP32 stream over descriptor index
  task automatic vec4_stream(int index, int fetches, logic [31:0] first);
    for (int i = 0; i < fetches; i++) begin
      wait_queue_below(4);
      push_operation(make_fetch(index, 32'hFFFF_FFFF, 8'($urandom()), 12'd0), consecutive_indices(first + 32'(32 * i), 1));
    end
  endtask

  // Steady-state cycles per fetch between two fetch ids
  function automatic real cycles_per_fetch(int first_id, int last_id);
    if (!first_writeback_edge.exists(first_id) || !first_writeback_edge.exists(last_id)) begin
      return 0.0;
    end
    return real'(first_writeback_edge[last_id] - first_writeback_edge[first_id]) / real'(last_id - first_id);
  endfunction

  // Runs

  // Sustained coalesced vec4 FP32 fetches at one beat per cycle
  localparam int WORKLOAD_LATENCY = 20;
  localparam int WORKLOAD_FETCHES = 240;
  // Fetches of the workload judged for back-to-back issue, at least. At M = 4 the stream is
  // never held back and every fetch is judged; at M = 2 the merge frees a tag every two cycles,
  // and only the first fetches are sure never to wait for one.
  localparam int WORKLOAD_JUDGED = (vfu_pkg::MERGE_WIDTH == 4) ? WORKLOAD_FETCHES : 16;
  // The stream runs once for each credit-to-beat delay of the L1, and the worst figure counts
  localparam int WORKLOAD_DELAYS = 3;

  task automatic run_workload();
    logic [47:0] table_base;
    real stream_start_ns;
    real stream_end_ns;
    int first_id;
    real measured;
    real worst;
    real allowed;
    table_base = 48'h0000_0004_0000;
    write_descriptor(table_base, 3, vec4_descriptor(48'h0000_1000_0000));
    configure(table_base);
    set_l1(WORKLOAD_LATENCY, WORKLOAD_LATENCY, 100, 1'b0);
    op_gap_percent = 0;
    allowed = 32.0 / real'(vfu_pkg::MERGE_WIDTH);
    worst = 0.0;
    stream_start_ns = $realtime;
    issue_checking = 1'b1;

    // Stream at each credit-to-beat delay
    for (int delay = 1; delay <= WORKLOAD_DELAYS; delay++) begin
      l1_credit_delay = delay;
      first_id = next_fetch_id;
      vec4_stream(3, WORKLOAD_FETCHES, 32'(WORKLOAD_FETCHES * 32 * (delay - 1)));
      wait_idle(5000);
      measured = cycles_per_fetch(first_id + WORKLOAD_FETCHES / 4, first_id + 3 * WORKLOAD_FETCHES / 4);
      $display("workload: %0d vec4 FP32 fetches at L1 latency %0d, credit used at edge n + %0d, %.2f cycles per fetch",
               WORKLOAD_FETCHES, WORKLOAD_LATENCY, delay, measured);
      if (measured <= 0.0 || measured > allowed) begin
        fail($sformatf("workload: %.2f cycles per vec4 fetch with the credit used at edge n + %0d, expected %.0f at merge width %0d",
                       measured, delay, allowed, vfu_pkg::MERGE_WIDTH));
      end
      if (measured > worst) begin
        worst = measured;
      end
    end
    l1_credit_delay = 1;
    issue_checking = 1'b0;
    stream_end_ns = $realtime;

    $display("workload: %0d fetches issued their requests back to back, %0d left out where tags could run short",
             issue_fetches_checked, issue_fetches_excluded);
    if (issue_fetches_checked + issue_fetches_excluded != longint'(WORKLOAD_DELAYS * WORKLOAD_FETCHES)
        || issue_fetches_checked < longint'(WORKLOAD_DELAYS * WORKLOAD_JUDGED)) begin
      fail($sformatf("workload: %0d of %0d fetches judged for back-to-back issue and %0d left out, expected %0d judged at least",
                     issue_fetches_checked, WORKLOAD_DELAYS * WORKLOAD_FETCHES, issue_fetches_excluded,
                     WORKLOAD_DELAYS * WORKLOAD_JUDGED));
    end

    if (worst == real'(int'(worst))) begin
      $display("FIGURE vec4_cycles %0d", int'(worst));
    end else begin
      $display("FIGURE vec4_cycles %.3f", worst);
    end
    $display("FIGURE merge_width %0d", vfu_pkg::MERGE_WIDTH);
    $display("FIGURE return_latency %0d", return_latency_max);
    $display("FIGURE workload_start_ns %.1f", stream_start_ns);
    $display("FIGURE workload_end_ns %.1f", stream_end_ns);
    check_status_and_clear(0);
  endtask

  // The same stream at the L1 latency that the fetch table covers
  localparam int LONG_LATENCY = 100;

  task automatic run_long_latency();
    logic [47:0] table_base;
    int first_id;
    real measured;
    table_base = 48'h0000_0000_8000;
    write_descriptor(table_base, 9, vec4_descriptor(48'h0000_0200_0000));
    configure(table_base);
    set_l1(LONG_LATENCY, LONG_LATENCY, 100, 1'b0);
    op_gap_percent = 0;
    first_id = next_fetch_id;
    vec4_stream(9, 120, 32'd64);
    wait_idle(5000);
    measured = cycles_per_fetch(first_id + 40, first_id + 110);
    $display("long latency: vec4 FP32 stream at L1 latency %0d, %.2f cycles per fetch, return latency up to %0d",
             LONG_LATENCY, measured, return_latency_max);
    if (measured <= 0.0 || measured > 32.0 / real'(vfu_pkg::MERGE_WIDTH)) begin
      fail($sformatf("long latency: %.2f cycles per vec4 fetch at L1 latency %0d", measured, LONG_LATENCY));
    end
    check_status_and_clear(0);
  endtask

  // Random formats, strides, masks, straddles, misses and invalidates
  task automatic run_random(logic hold);
    logic [47:0] table_base;
    table_base = {16'($urandom()), $urandom() & 32'hFFFF_FFC0};
    build_pool(40, table_base, 1'b1);
    configure(table_base);
    set_l1(2, 30, 80, hold);
    op_gap_percent = 20;
    $display("random: %0s L1, %0d descriptors at table base %h", hold ? "holding" : "streaming", pool.size(), table_base);
    fork
      random_traffic(320, 4);
      begin
        // Ring reads alongside the traffic
        for (int i = 0; i < 6; i++) begin
          wait_cycles($urandom_range(400, 100));
          ring_check(i % 4);
        end
      end
    join
    wait_idle(6000);
    if (hold) begin
      credit_trains(1'b1);
    end else begin
      carry_sweep();
      negation_sweep();
      neighbour_sweep();
    end
    $display("random: %0d fetches checked, return latency up to %0d", fetches_completed, return_latency_max);
    for (int size = 0; size < 4; size++) begin
      $display("random: component size code %0d, fetches by type code 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", size,
               covered_format[size][0], covered_format[size][1], covered_format[size][2], covered_format[size][3],
               covered_format[size][4], covered_format[size][5], covered_format[size][6], covered_format[size][7]);
    end
    check_status_and_clear(0);
  endtask

  // Elements of four bytes that straddle the line boundary at 2**k for every k from 6 to 48, so
  // that the next-line increment of part 1 carries through each bit of the line address. Bases
  // are 2 below 2**48 and 2**47, and indices are powers of two.
  task automatic carry_sweep();
    logic [1023:0] indices;
    longint checked_before;
    checked_before = fetches_completed;
    push_invalidate();
    for (int sweep = 0; sweep < 3; sweep++) begin
      write_descriptor(table_base_model, 46 + sweep,
                       make_descriptor((sweep == 2) ? 48'h7FFF_FFFF_FFFE : 48'hFFFF_FFFF_FFFE, 32'hFFFF_FFFF,
                                       (sweep == 0) ? 16'd32768 : (sweep == 1) ? 16'd64 : 16'd0, 1, 2, 2));
      for (int lane = 0; lane < 32; lane++) begin
        indices[32*lane +: 32] = (sweep == 0) ? 32'd1 << lane : (sweep == 1 && lane > 0) ? 32'd1 << (lane - 1) : 32'd0;
      end
      push_operation(make_fetch(46 + sweep, 32'hFFFF_FFFF, 8'(sweep), 12'd0), indices);
    end
    wait_idle(4000);
    $display("random: carry sweep, %0d fetches of straddling elements at 2**k - 2", fetches_completed - checked_before);
  endtask

  // Signed and snorm codes with long runs of trailing zeros, so that the negation in each lane's
  // converter carries through every bit. Records 10 bytes apart start on either half of a dword.
  task automatic negation_sweep();
    logic [47:0] base;
    logic [511:0] line;
    logic [15:0] code;
    logic [1023:0] indices;
    longint checked_before;
    checked_before = fetches_completed;
    base = 48'h0000_2000_0000;
    for (int line_index = 0; line_index < 40; line_index++) begin
      for (int half = 0; half < 32; half++) begin
        code = 16'($urandom()) << $urandom_range(15);
        code[15] = $urandom_range(3) != 0;
        line[16*half +: 16] = code;
      end
      written_lines[base[47:6] + 42'(line_index)] = line;
    end
    push_invalidate();
    for (int format = 0; format < 6; format++) begin
      write_descriptor(table_base_model, 40 + format,
                       make_descriptor(base, 32'd256, 16'd10, (format < 2) ? 1 : (format < 4) ? 0 : 3,
                                       (format % 2 == 0) ? 3 : 1, 4));
    end
    for (int round = 0; round < 8; round++) begin
      for (int format = 0; format < 6; format++) begin
        for (int lane = 0; lane < 32; lane++) begin
          indices[32*lane +: 32] = 32'($urandom_range(255));
        end
        wait_queue_below(4);
        push_operation(make_fetch(40 + format, 32'hFFFF_FFFF, 8'($urandom()), 12'd0), indices);
      end
    end
    wait_idle(4000);
    $display("random: negation sweep, %0d fetches of signed and snorm codes", fetches_completed - checked_before);
  endtask

  // Neighbour compares. Runs of lanes on equal and adjacent lines cross carries of every width
  // of the 42-bit line, inside slices and at slice boundaries, with straddling elements of 8, 12
  // and 16 bytes. While the L1 is always ready these fetches must issue back to back. Fetches
  // that repeat a line away from its neighbour come last and are checked for requests and data.
  localparam int NEIGHBOUR_STREAM_INDEX = 64;
  localparam int NEIGHBOUR_STREAMS = 43;
  localparam int NEIGHBOUR_SCATTER_INDEX = 107;
  localparam int NEIGHBOUR_SCATTERS = 13;
  localparam int NEIGHBOUR_VARIANTS = 5;
  localparam int RELATION_FAR = 0;
  localparam int RELATION_NEXT = 1;
  localparam int RELATION_SAME = 2;

  fetch_expectation neighbour_probe;

  // A line in [window, window + 2**32) with its lowest width bits set and the next one clear
  function automatic logic [41:0] line_with_carry(logic [41:0] window, int width);
    logic [41:0] low;
    logic [41:0] line;
    low = (42'd1 << width) - 42'd1;
    line = window - 42'd1;
    while (line - window >= 42'h1_0000_0000) begin
      line = window + 42'($urandom());
      line = (line & ~((low << 1) | 42'd1)) | low;
    end
    return line;
  endfunction

  // A new line at least four lines away from the lanes below and from the window's centre. Few
  // lines in the window have a long run of ones, so the width stays below 28.
  function automatic logic [41:0] far_line(logic [41:0] window, int width, logic [41:0] lines [32], int lane);
    logic [41:0] line;
    logic clear;
    for (int attempt = 0; attempt < 200; attempt++) begin
      line = line_with_carry(window, width);
      clear = line - (window + 42'h8000_0000) + 42'd4 > 42'd8;
      for (int below = 0; below < lane; below++) begin
        clear = clear && line - lines[below] + 42'd4 > 42'd8;
      end
      if (clear) begin
        return line;
      end
    end
    fail($sformatf("neighbour sweep: no free line with %0d low ones", width));
    return line;
  endfunction

  function automatic int element_bytes_of(int kind);
    return (kind == 0) ? 12 : (kind == 1) ? 8 : 16;
  endfunction

  // Queue a fetch and count it if every line has one run head. A fetch built to have that
  // property fails the case when it does not.
  task automatic push_neighbour_fetch(int index, logic [31:0] mask, logic [7:0] dest, logic [11:0] offset,
                                      logic [1023:0] indices, logic must_hold, inout int expected);
    instruction_t instruction;
    logic held;
    instruction = make_fetch(index, mask, dest, offset);
    neighbour_probe.build(instruction, indices, read_descriptor(table_base_model, index));
    held = neighbour_probe.lines.size() > 1 && neighbour_probe.heads == neighbour_probe.lines.size();
    if (must_hold && !held) begin
      fail($sformatf("neighbour sweep: fetch on descriptor %0d has %0d heads for %0d lines", index,
                     neighbour_probe.heads, neighbour_probe.lines.size()));
    end
    expected = expected + (held ? 1 : 0);
    wait_queue_below(4);

    // Keep the tags of the fetches ahead, taken or queued, from holding a judged fetch: at M = 2
    // the merge frees one tag every two cycles while requests can issue one a cycle
    while (held && tags_booked + tags_promised + neighbour_probe.lines.size() > DATA_TAGS) begin
      @(posedge clk);
    end
    operation_queue.push_back('{instruction: instruction, indices: indices, promised: neighbour_probe.lines.size()});
    tags_promised = tags_promised + neighbour_probe.lines.size();
  endtask

  task automatic neighbour_sweep();
    logic [47:0] boundary;
    logic [47:0] first_address;
    logic [47:0] base;
    logic [41:0] window [NEIGHBOUR_SCATTERS];
    logic [41:0] target;
    logic [41:0] lines [32];
    logic [31:0] stream_start [NEIGHBOUR_STREAMS];
    logic [11:0] stream_offset [NEIGHBOUR_STREAMS];
    logic [1023:0] indices;
    logic [31:0] mask;
    logic [11:0] offset;
    logic [31:0] start;
    int element;
    int straddle;
    int lane_at_boundary;
    int relation;
    int shift;
    int target_lane;
    int width;
    int far_width;
    int expected;
    int index;
    longint checked_before;
    longint completed_before;
    longint start_cycle;

    neighbour_probe = new;

    // Stream descriptors, each with one carry through line bit k at a lane boundary, and the
    // last through all 42 bits (line 0 after the highest line)
    for (int k = 0; k < NEIGHBOUR_STREAMS; k++) begin
      element = element_bytes_of(k % 3);
      if (k == 42) begin
        boundary = 48'd0;
      end else begin
        boundary = ({$urandom(), $urandom()} & ~((48'd2 << (k + 6)) - 48'd1)) | (48'd1 << (k + 6));
      end
      straddle = 4 * (1 + k % (element / 4 - 1));
      lane_at_boundary = (7 * k) % 31;
      first_address = boundary - 48'(straddle) - 48'(lane_at_boundary * element);
      stream_start[k] = 32'($urandom_range(4095));
      stream_offset[k] = 12'(4 * $urandom_range(255));
      base = first_address - 48'(stream_start[k]) * 48'(element) - 48'(stream_offset[k]);
      write_descriptor(table_base_model, NEIGHBOUR_STREAM_INDEX + k,
                       make_descriptor(base, 32'hFFFF_FFFF, 16'(element), 2, 4, element / 4));
    end

    // Scattered descriptors of stride 64, where a lane's line is the window plus its index. The
    // window is centred on a line whose lowest 29 to 41 bits are set, or on the highest line.
    for (int d = 0; d < NEIGHBOUR_SCATTERS; d++) begin
      width = 29 + d;
      if (width == 42) begin
        target = '1;
      end else begin
        target = (42'({$urandom(), $urandom()}) & ~((42'd2 << width) - 42'd1)) | ((42'd1 << width) - 42'd1);
      end
      window[d] = target - 42'h8000_0000;
      write_descriptor(table_base_model, NEIGHBOUR_SCATTER_INDEX + d,
                       make_descriptor({window[d], 6'd0}, 32'hFFFF_FFFF, 16'd64, 2, 4, element_bytes_of(d % 3) / 4));
    end

    // Warm every entry, so that no fill comes between the requests of a fetch
    push_invalidate();
    for (index = NEIGHBOUR_STREAM_INDEX; index < NEIGHBOUR_SCATTER_INDEX + NEIGHBOUR_SCATTERS; index++) begin
      wait_queue_below(4);
      push_operation(make_fetch(index, 32'd0, 8'd0, 12'd0), consecutive_indices(32'd0, 1));
    end
    wait_idle(4000);
    set_l1(2, 2, 100, 1'b0);
    issue_checking = 1'b1;
    checked_before = issue_fetches_checked;
    completed_before = fetches_completed;
    start_cycle = cycle;
    expected = 0;

    // Consecutive records across each carry
    for (int k = 0; k < NEIGHBOUR_STREAMS; k++) begin
      push_neighbour_fetch(NEIGHBOUR_STREAM_INDEX + k, 32'hFFFF_FFFF, 8'(k), stream_offset[k],
                           consecutive_indices(stream_start[k], 1), 1'b1, expected);
    end

    // Scattered lanes in a repeating pattern of a new line, the next line, the same line and
    // the next line again. Each variant shifts the pattern by a lane, and one lane per fetch
    // starts on the window's centre, so that its upper neighbour crosses the long carry. The
    // last variant does not straddle, so the next line there is no repeat.
    far_width = 0;
    for (int d = 0; d < NEIGHBOUR_SCATTERS; d++) begin
      element = element_bytes_of(d % 3);
      for (int variant = 0; variant < NEIGHBOUR_VARIANTS; variant++) begin
        shift = (variant == 4) ? 1 : variant;
        case (variant)
          0: target_lane = 0;
          1, 4: target_lane = 4 * (d % 7) + 3;
          2: target_lane = 2;
          default: target_lane = 1;
        endcase
        if (variant == 4) begin
          offset = 12'(64 - element);
        end else begin
          offset = 12'(64 - 4 * (1 + variant % (element / 4 - 1)));
        end
        mask = 32'hFFFF_FFFF;
        for (int lane = 0; lane < 32; lane++) begin
          if (lane == 0 || (lane + shift) % 4 == 0) begin
            relation = RELATION_FAR;
          end else if ((lane + shift) % 4 == 2) begin
            relation = RELATION_SAME;
          end else begin
            relation = RELATION_NEXT;
          end
          case (relation)
            RELATION_FAR: begin
              if (lane == target_lane) begin
                lines[lane] = window[d] + 42'h8000_0000;
              end else begin
                lines[lane] = far_line(window[d], far_width, lines, lane);
                far_width = (far_width + 1) % 28;
              end
              // Mask some lanes below a next-line lane, which is then a head
              if (variant == 2 && lane % 8 == 6) begin
                mask[lane] = 1'b0;
              end
            end
            RELATION_NEXT: lines[lane] = lines[lane - 1] + 42'd1;
            default: lines[lane] = lines[lane - 1];
          endcase
          indices[32*lane +: 32] = 32'(lines[lane] - window[d]);
        end
        push_neighbour_fetch(NEIGHBOUR_SCATTER_INDEX + d, mask, 8'(8 * variant), offset, indices, 1'b1, expected);
      end
    end

    // Lines repeated away from their neighbours: A and B in runs of four lanes, three lanes to
    // a line with the middle one masked, A and B alternating, descending lines, and every
    // fourth lane back on the line three lanes below
    for (int pattern = 0; pattern < 10; pattern++) begin
      index = NEIGHBOUR_SCATTER_INDEX + pattern % 3;
      start = 32'($urandom_range(32'h4000_0000));
      mask = 32'hFFFF_FFFF;
      for (int lane = 0; lane < 32; lane++) begin
        case (pattern % 5)
          0: indices[32*lane +: 32] = (lane < 16) ? start + 32'(7 * ((lane / 4) % 2)) : start + 32'(100 + lane);
          1: begin
            indices[32*lane +: 32] = start + 32'(2 * (lane / 3));
            mask[lane] = (lane % 3) != 1;
          end
          2: indices[32*lane +: 32] = start + 32'(5 * (lane % 2));
          3: indices[32*lane +: 32] = start + 32'(31 - lane);
          default: indices[32*lane +: 32] = start + 32'(3 * ((lane % 4 == 3) ? lane - 3 : lane));
        endcase
      end
      push_neighbour_fetch(index, mask, 8'(pattern), (pattern < 5) ? 12'd0 : 12'd60, indices, 1'b0, expected);
    end

    wait_idle(6000);
    issue_checking = 1'b0;
    set_l1(2, 30, 80, 1'b0);
    $display("random: neighbour sweep, %0d fetches in %0d cycles, %0d of them held to back-to-back issue",
             fetches_completed - completed_before, cycle - start_cycle, issue_fetches_checked - checked_before);
    if (issue_fetches_checked - checked_before != longint'(expected)) begin
      fail($sformatf("neighbour sweep: %0d fetches judged for back-to-back issue, expected %0d",
                     issue_fetches_checked - checked_before, expected));
    end
  endtask

  // Streams that the credit limit holds back, zero-request fetches and a divergent scalar fetch
  task automatic run_streams();
    logic [47:0] table_base;
    int first_id;
    table_base = 48'h0000_0123_4000;
    write_descriptor(table_base, 1, vec4_descriptor(48'h0000_0400_0000));
    write_descriptor(table_base, 2, make_descriptor(48'h0000_0500_0000, 32'h0010_0000, 16'd4, 0, 0, 4));
    write_descriptor(table_base, 4, make_descriptor(48'h0000_0600_0000, 32'd0, 16'd16, 2, 4, 4));
    write_descriptor(table_base, 5, make_descriptor(48'h0000_0700_0000, 32'd0, 16'd8, 1, 4, 3));
    write_descriptor(table_base, 6, make_descriptor(48'h0000_0800_0000, 32'h0010_0000, 16'd192, 2, 2, 1));
    configure(table_base);
    op_gap_percent = 0;

    // Back-to-back RGBA8, two beats and four writebacks each
    for (int phase = 0; phase < 2; phase++) begin
      set_l1(6, 6, 100, phase != 0);
      longest_beat_train = 0;
      first_id = next_fetch_id;
      for (int i = 0; i < 40; i++) begin
        wait_queue_below(4);
        push_operation(make_fetch(2, 32'hFFFF_FFFF, 8'(i), 12'd0), consecutive_indices(32'(64 * i), 1));
      end
      wait_idle(4000);
      $display("streams: RGBA8 %0s, %.2f cycles per fetch, return latency up to %0d, longest train of beats %0d",
               phase != 0 ? "with held beats" : "streaming", cycles_per_fetch(first_id + 10, first_id + 35),
               return_latency_max, longest_beat_train);
    end

    // Single-line vec4 fetches after idle, one beat and four writebacks each
    for (int phase = 0; phase < 2; phase++) begin
      set_l1(2, 2, 100, phase != 0);
      longest_beat_train = 0;
      wait_cycles(50);
      first_id = next_fetch_id;
      for (int i = 0; i < 40; i++) begin
        wait_queue_below(4);
        push_operation(make_fetch(1, 32'hFFFF_FFFF, 8'(3 * i), 12'd0), quad_indices(32'(4 * i)));
      end
      wait_idle(4000);
      $display("streams: single-line vec4 %0s, %.2f cycles per fetch, return latency up to %0d, longest train of beats %0d",
               phase != 0 ? "with held beats" : "streaming", cycles_per_fetch(first_id + 10, first_id + 35),
               return_latency_max, longest_beat_train);
    end

    // Single-line vec4 fetches each followed by a zero-request fetch, with held beats, so that
    // the writeback port rather than the staging buffers limits the credits
    set_l1(2, 2, 100, 1'b1);
    longest_beat_train = 0;
    first_id = next_fetch_id;
    for (int i = 0; i < 40; i++) begin
      wait_queue_below(4);
      push_operation(make_fetch(1, 32'hFFFF_FFFF, 8'(5 * i), 12'd0), quad_indices(32'(4 * i)));
      push_operation(make_fetch(4, 32'hFFFF_FFFF, 8'(5 * i + 4), 12'd0), consecutive_indices(32'(4 * i), 1));
    end
    wait_idle(4000);
    $display("streams: single-line vec4 and zero-request fetches with held beats, %.2f cycles per pair, return latency up to %0d, longest train of beats %0d",
             cycles_per_fetch(first_id + 20, first_id + 70) * 2.0, return_latency_max, longest_beat_train);

    run_scenarios();
    credit_trains(1'b0);
    staging_hold();
    fill_fetch_table();

    // Record-count-0 and empty-mask fetches between vec4 fetches
    set_l1(4, 12, 90, 1'b0);
    for (int i = 0; i < 30; i++) begin
      wait_queue_below(4);
      case (i % 5)
        0, 2: push_operation(make_fetch(1, 32'hFFFF_FFFF, 8'(i), 12'd0), consecutive_indices(32'(32 * i), 1));
        1: push_operation(make_fetch(4, 32'hFFFF_FFFF, 8'(i), 12'd0), consecutive_indices(32'(32 * i), 1));
        3: push_operation(make_fetch(1, 32'd0, 8'(i), 12'd0), consecutive_indices(32'(32 * i), 1));
        default: push_operation(make_fetch(5, $urandom(), 8'(i), 12'd0), consecutive_indices(32'(i), 1));
      endcase
    end
    wait_idle(4000);
    $display("streams: zero-request fetches between vec4 fetches done");

    // Divergent scalar fetches, 32 requests each, at the L1's minimum latency
    set_l1(2, 2, 100, 1'b0);
    for (int i = 0; i < 12; i++) begin
      wait_queue_below(2);
      push_operation(make_fetch(6, 32'hFFFF_FFFF, 8'(i), 12'(4 * i)), consecutive_indices(32'(40 * i), 1));
      if (i % 4 == 3) begin
        wait_idle(2000);
      end
    end
    wait_idle(4000);
    $display("streams: divergent scalar fetches done, return latency up to %0d", return_latency_max);
    check_status_and_clear(0);
  endtask

  // Scenarios from the protocol model's counterexamples, each from an idle unit, with every beat
  // returned at the earliest edge that its credit allows unless the scenario says otherwise.
  // Descriptors: 20 one line of one component, 21 one line of two, 1 one line of four (vec4),
  // 22 and 23 no live lane with one and four components, and 24 to 27 cold entries that miss.
  function automatic logic [1023:0] line_indices(logic [31:0] first, int per_line);
    logic [1023:0] indices;
    for (int lane = 0; lane < 32; lane++) begin
      indices[32*lane +: 32] = first + 32'(lane % per_line);
    end
    return indices;
  endfunction

  task automatic scenario_start(string name, logic late_first);
    wait_idle(3000);
    $display("scenario %0s at cycle %0d", name, cycle);
    set_l1(2, 2, 100, 1'b0);
    l1_late_tag = {1'b0, next_data_tag};
    l1_late_enable = late_first;
  endtask

  task automatic run_scenarios();
    logic [47:0] table_base;
    longint start;
    table_base = table_base_model;
    write_descriptor(table_base, 20, make_descriptor(48'h0000_1100_0000, 32'h0010_0000, 16'd4, 2, 2, 1));
    write_descriptor(table_base, 21, make_descriptor(48'h0000_1200_0000, 32'h0010_0000, 16'd8, 2, 4, 2));
    write_descriptor(table_base, 22, make_descriptor(48'h0000_1300_0000, 32'd0, 16'd4, 2, 2, 1));
    write_descriptor(table_base, 23, make_descriptor(48'h0000_1400_0000, 32'd0, 16'd16, 2, 4, 4));
    for (int index = 24; index < 28; index++) begin
      write_descriptor(table_base, index, make_descriptor(48'h0000_1500_0000 + 48'(index * 4096), 32'(index - 24),
                                                          16'd16, 2, 4, 4));
    end
    wait_idle(3000);
    // Warm the entries that the scenarios expect to hit
    push_operation(make_fetch(6, 32'hFFFF_FFFF, 8'd0, 12'd0), consecutive_indices(32'd0, 1));
    push_operation(make_fetch(20, 32'hFFFF_FFFF, 8'd0, 12'd0), line_indices(32'd0, 16));
    push_operation(make_fetch(21, 32'hFFFF_FFFF, 8'd0, 12'd0), line_indices(32'd0, 8));
    push_operation(make_fetch(22, 32'hFFFF_FFFF, 8'd0, 12'd0), line_indices(32'd0, 16));
    push_operation(make_fetch(23, 32'hFFFF_FFFF, 8'd0, 12'd0), line_indices(32'd0, 16));

    // S1: the last fetch's credit waits until the backlog is down to 3 cycles
    scenario_start("S1", 1'b0);
    push_operation(make_fetch(20, 32'hFFFF_FFFF, 8'd10, 12'd0), line_indices(32'd16, 16));
    push_operation(make_fetch(23, 32'hFFFF_FFFF, 8'd11, 12'd0), line_indices(32'd0, 16));
    push_operation(make_fetch(24, 32'hFFFF_FFFF, 8'd12, 12'd0), line_indices(32'd0, 16));
    push_operation(make_fetch(20, 32'hFFFF_FFFF, 8'd13, 12'd0), line_indices(32'd32, 16));

    // S2: the third fetch's credit waits for the first fetch's second component
    scenario_start("S2", 1'b1);
    push_operation(make_fetch(21, 32'hFFFF_FFFF, 8'd20, 12'd0), line_indices(32'd8, 8));
    push_operation(make_fetch(22, 32'hFFFF_FFFF, 8'd21, 12'd0), line_indices(32'd0, 16));
    push_operation(make_fetch(20, 32'hFFFF_FFFF, 8'd22, 12'd0), line_indices(32'd48, 16));

    // S3: the third fetch waits for eight writebacks
    scenario_start("S3", 1'b0);
    push_operation(make_fetch(1, 32'hFFFF_FFFF, 8'd30, 12'd0), quad_indices(32'd400));
    push_operation(make_fetch(23, 32'hFFFF_FFFF, 8'd31, 12'd0), line_indices(32'd0, 16));
    push_operation(make_fetch(20, 32'hFFFF_FFFF, 8'd32, 12'd0), line_indices(32'd64, 16));
    push_operation(make_fetch(25, 32'hFFFF_FFFF, 8'd33, 12'd0), line_indices(32'd0, 16));

    // S4: no credit on the strength of a cycle in which the first beat was held
    scenario_start("S4", 1'b1);
    push_operation(make_fetch(1, 32'hFFFF_FFFF, 8'd40, 12'd0), quad_indices(32'd404));
    push_operation(make_fetch(22, 32'hFFFF_FFFF, 8'd41, 12'd0), line_indices(32'd0, 16));
    push_operation(make_fetch(20, 32'hFFFF_FFFF, 8'd42, 12'd0), line_indices(32'd80, 16));

    // S7: two empty one-component fetches ahead of a miss
    scenario_start("S7", 1'b0);
    push_operation(make_fetch(22, 32'hFFFF_FFFF, 8'd70, 12'd0), line_indices(32'd0, 16));
    push_operation(make_fetch(22, 32'h0000_FFFF, 8'd71, 12'd0), line_indices(32'd0, 16));
    push_operation(make_fetch(26, 32'hFFFF_FFFF, 8'd72, 12'd0), line_indices(32'd0, 16));

    // S6: 128 data requests and a fill with every beat held; no 129th credit
    scenario_start("S6", 1'b0);
    l1_hold_all = 1'b1;
    for (int i = 0; i < 4; i++) begin
      push_operation(make_fetch(6, 32'hFFFF_FFFF, 8'(80 + i), 12'd0), consecutive_indices(32'(1000 + 32 * i), 1));
    end
    push_operation(make_fetch(27, 32'hFFFF_FFFF, 8'd84, 12'd0), line_indices(32'd0, 16));
    start = cycle;
    while (l1_owed_count < 129 && cycle < start + 2000) begin
      @(posedge clk);
    end
    wait_cycles(60);
    $display("scenario S6: the L1 owes %0d beats and holds %0d credits", l1_owed_count, l1_credits_held);
    if (l1_owed_count != 129) begin
      fail($sformatf("cycle %0d: the L1 owes %0d beats, expected 128 data beats and a fill", cycle, l1_owed_count));
    end

    // With +stray_at_cap, a stray fill beat uses up one of the 128 credits, and only that one
    // may be given back
    if ($test$plusargs("stray_at_cap")) begin
      start = l1_strays;
      l1_stray_fill = 1'b1;
      wait (l1_strays != start);
      l1_stray_fill = 1'b0;
      wait_cycles(40);
      $display("scenario S6 with a stray fill beat: the L1 owes %0d beats and holds %0d credits", l1_owed_count,
               l1_credits_held);
    end
    l1_hold_all = 1'b0;
    scenario_start("end of scenarios", 1'b0);
    if ($test$plusargs("stray_at_cap")) begin
      check_status_and_clear(2'(STATUS_DROPPED));
    end
    l1_late_enable = 1'b0;
  endtask

  // Credit trains. The L1 holds every beat until the unit stops granting, then sends the held
  // beats back to back and each later beat at the first edge its credit allows, which is the
  // worst train of the credit limit. A shape is components * 10 + beats (no live lane for zero
  // beats), on descriptors 28 to 30 and 1, whose FP32 records of 16 bytes lie four to a line.
  int train_record;

  task automatic write_shape_descriptors(logic [47:0] table_base);
    for (int components = 1; components <= 4; components++) begin
      write_descriptor(table_base, (components == 4) ? 1 : 27 + components,
                       make_descriptor((components == 4) ? 48'h0000_0400_0000 : 48'h0000_1800_0000 + 48'(components) * 48'h0010_0000,
                                       32'h0100_0000, 16'd16, 2, 4, components));
    end
  endtask

  task automatic push_shaped_fetch(int shape, logic [7:0] dest);
    int components;
    int beats;
    logic [1023:0] indices;
    components = shape / 10;
    beats = shape % 10;
    for (int lane = 0; lane < 32; lane++) begin
      indices[32*lane +: 32] = 32'(train_record + 4 * (lane % ((beats == 0) ? 1 : beats)));
    end
    train_record = (train_record + 64) % 65536;
    push_operation(make_fetch((components == 4) ? 1 : 27 + components, (beats == 0) ? 32'd0 : 32'hFFFF_FFFF, dest,
                              12'd0), indices);
  endtask

  // Change the L1's hold between edges, so that it acts from the next edge
  task automatic hold_beats(logic value);
    #(period_ns * 0.2);
    l1_hold_all = value;
  endtask

  // Run a train from each combination of fetch-table entry parity and data tag parity, which pick
  // the staging buffer and the return-queue bank. Entries are given out in order from 0 after a
  // reset, and no reset comes between.
  task automatic credit_train_everywhere(string condition, int shapes [$], int gap_after, int gap_cycles);
    string text;
    int errors_before;
    errors_before = errors;
    for (int context_index = 0; context_index < 4; context_index++) begin
      // Set the tag parity with a one-beat fetch, then the entry parity with an empty one
      for (int pad = 0; pad < 2; pad++) begin
        wait_idle(3000);
        if (pad == 0 ? next_data_tag[0] != 1'(context_index / 2) : next_fetch_id % 2 != context_index % 2) begin
          push_shaped_fetch(11 - pad, 8'd0);
        end
      end
      credit_train(shapes, gap_after, gap_cycles);
    end
    text = "";
    foreach (shapes[i]) begin
      text = {text, $sformatf(" %0d", shapes[i])};
    end
    if (gap_after >= 0) begin
      text = {text, $sformatf(", pause of %0d after %0d beats", gap_cycles, gap_after)};
    end
    $display("credit train on the %0s test, shapes%0s: %0s, return latency up to %0d", condition, text,
             (errors == errors_before) ? "passed" : "failed", return_latency_max);
  endtask

  // Trains in which one test of the credit rule alone keeps the bound: the backlog test at its
  // slack of 3, or the staging-buffer test on a fetch's first beat. Each fails with that test
  // removed, and those of the backlog also with a slack of 5. A row holds the test, the pause
  // (beats before it and its length, no pause if negative) and up to six shapes.
  localparam int TRAINS = 10;
  localparam int TRAIN_BACKLOG = 0;
  localparam int TRAIN_STAGING = 1;
  localparam int train_table [TRAINS][9] = '{
    '{TRAIN_BACKLOG, -1, 0, 22, 41, 21, 0, 0, 0},
    '{TRAIN_BACKLOG, -1, 0, 18, 40, 31, 0, 0, 0},
    '{TRAIN_STAGING, -1, 0, 31, 10, 38, 21, 0, 0},
    '{TRAIN_STAGING, -1, 0, 10, 33, 21, 48, 21, 0},
    '{TRAIN_STAGING, 1, 1, 31, 21, 11, 31, 40, 31},
    '{TRAIN_BACKLOG, -1, 0, 32, 42, 31, 0, 0, 0},
    '{TRAIN_BACKLOG, -1, 0, 21, 41, 21, 0, 0, 0},
    '{TRAIN_STAGING, -1, 0, 41, 30, 30, 28, 0, 0},
    '{TRAIN_STAGING, -1, 0, 42, 11, 31, 41, 42, 0},
    '{TRAIN_STAGING, -1, 0, 38, 11, 48, 11, 31, 0}
  };

  // The first five rows go to the streams run, the other five to the holding random run
  task automatic credit_trains(logic second_set);
    int shapes [$];
    push_invalidate();
    write_shape_descriptors(table_base_model);
    for (int components = 1; components <= 4; components++) begin
      push_shaped_fetch(10 * components + 1, 8'd0);
    end
    wait_idle(3000);
    for (int row = second_set ? TRAINS / 2 : 0; row < (second_set ? TRAINS : TRAINS / 2); row++) begin
      shapes.delete();
      for (int i = 3; i < 9; i++) begin
        if (train_table[row][i] != 0) begin
          shapes.push_back(train_table[row][i]);
        end
      end
      credit_train_everywhere((train_table[row][0] == TRAIN_BACKLOG) ? "backlog" : "staging", shapes,
                              train_table[row][1], train_table[row][2]);
    end
  endtask

  // Staging-buffer test on a first beat. With every beat held, a one-beat vec4 fetch takes the
  // only credit and an empty fetch steps past without one. The first beat of the two-beat fetch
  // behind them must get no credit: in the worst train it arrives right after the held beat, and
  // its staging buffer stays with the vec4 fetch until that fetch has converted its last
  // component. A wrong credit here stays within the latency bound, because the fetch's second
  // beat is credited only after the first has merged, so only the credit count shows it.
  task automatic staging_hold();
    longint granted_before;
    longint granted;
    longint quiet_start;
    for (int parity = 0; parity < 2; parity++) begin
      // Set the entry parity of the vec4 fetch with an empty fetch
      wait_idle(3000);
      if (next_fetch_id % 2 != parity) begin
        push_shaped_fetch(10, 8'd0);
        wait_idle(3000);
      end

      set_l1(2, 2, 100, 1'b0);
      hold_beats(1'b1);
      granted_before = l1_credits_granted;
      push_shaped_fetch(41, 8'd0);
      push_shaped_fetch(10, 8'd16);
      push_shaped_fetch(42, 8'd32);

      // Hold until every request has gone out and no credit has come for 12 cycles
      granted = l1_credits_granted;
      quiet_start = cycle;
      while (operation_queue.size() != 0 || data_requests.size() != 0 || cycle < quiet_start + 12) begin
        @(posedge clk);
        if (l1_credits_granted != granted) begin
          granted = l1_credits_granted;
          quiet_start = cycle;
        end
      end
      $display("streams: staging buffer %0d kept by a held vec4 beat, %0d credit in all",
               parity, l1_credits_granted - granted_before);
      if (l1_credits_granted - granted_before != 1) begin
        fail($sformatf("cycle %0d: %0d credits while the L1 holds the vec4 beat on staging buffer %0d, expected only that beat's",
                       cycle, l1_credits_granted - granted_before, parity));
      end
      hold_beats(1'b0);
      wait_idle(3000);
    end
  endtask

  // Sixteen fetches fill the fetch table while the L1 holds every beat, so a seventeenth must
  // wait at the operand port until a beat comes back
  task automatic fill_fetch_table();
    longint taken_before;
    wait_idle(3000);
    set_l1(2, 2, 100, 1'b0);
    hold_beats(1'b1);
    taken_before = instructions_taken;
    for (int i = 0; i < 17; i++) begin
      push_shaped_fetch(41, 8'(4 * i));
    end
    wait_cycles(300);
    $display("streams: %0d fetches taken while the L1 holds every beat", instructions_taken - taken_before);
    if (instructions_taken - taken_before != 16) begin
      fail($sformatf("cycle %0d: %0d fetches taken while the L1 holds every beat, expected the 16 of a full fetch table",
                     cycle, instructions_taken - taken_before));
    end
    hold_beats(1'b0);
    wait_idle(3000);
  endtask

  // The L1 pauses for gap_cycles once gap_after beats of the train have gone; no pause if negative
  task automatic credit_train(int shapes [$], int gap_after, int gap_cycles);
    longint quiet_start;
    longint granted;
    longint sent;
    longint start;
    wait_idle(3000);
    set_l1(2, 2, 100, 1'b0);
    hold_beats(1'b1);
    foreach (shapes[i]) begin
      push_shaped_fetch(shapes[i], 8'(16 * i));
    end

    // Hold until every request has gone out and no credit has come for 12 cycles
    granted = l1_credits_granted;
    quiet_start = cycle;
    while (operation_queue.size() != 0 || data_requests.size() != 0 || cycle < quiet_start + 12) begin
      @(posedge clk);
      if (l1_credits_granted != granted) begin
        granted = l1_credits_granted;
        quiet_start = cycle;
      end
    end
    hold_beats(1'b0);

    if (gap_after >= 0) begin
      sent = l1_beats_sent;
      start = cycle;
      while (l1_beats_sent < sent + longint'(gap_after) && cycle < start + 200) begin
        @(posedge clk);
      end
      hold_beats(1'b1);
      repeat (gap_cycles) @(posedge clk);
      hold_beats(1'b0);
    end
    wait_idle(3000);
  endtask

  // Reordered, stray and duplicated beats
  task automatic run_errors();
    logic [47:0] table_base;
    longint granted_before;
    longint sent_before;
    table_base = 48'h0000_0777_0000;
    build_pool(16, table_base, 1'b1);
    write_descriptor(table_base, 8, vec4_descriptor(48'h0000_0900_0000));
    pool.push_back(8);
    configure(table_base);
    op_gap_percent = 10;

    // Reordered beats: data stays right and STATUS.ORDER is set
    set_l1(2, 16, 90, 1'b0);
    latency_checking = 1'b0;
    l1_reorder_percent = 25;
    random_traffic(60, 0);
    vec4_stream(8, 20, 32'd0);
    wait_idle(5000);
    l1_reorder_percent = 0;
    latency_checking = 1'b1;
    $display("errors: %0d beats reordered", l1_reorders);
    check_status_and_clear(l1_reorders > 0 ? 2'(STATUS_ORDER) : 2'd0);

    // Stray and duplicated beats: dropped, STATUS.DROPPED set, every credit given back
    granted_before = l1_credits_granted;
    sent_before = l1_beats_sent;
    latency_checking = 1'b0;
    l1_stray_percent = 4;
    l1_duplicate_percent = 8;
    random_traffic(60, 0);
    vec4_stream(8, 20, 32'd4096);
    l1_stray_percent = 0;
    l1_duplicate_percent = 0;
    l1_hold_all = 1'b0;
    l1_late_enable = 1'b0;
    l1_late_tag = 0;
    wait_idle(5000);
    latency_checking = 1'b1;
    $display("errors: %0d stray and %0d duplicate beats; %0d credits granted and %0d beats sent in that phase",
             l1_strays, l1_duplicates, l1_credits_granted - granted_before, l1_beats_sent - sent_before);
    if (l1_credits_granted - granted_before != l1_beats_sent - sent_before || l1_credits_held != 0) begin
      fail($sformatf("errors: credits granted %0d against beats sent %0d, %0d held", l1_credits_granted - granted_before,
                     l1_beats_sent - sent_before, l1_credits_held));
    end
    check_status_and_clear((l1_strays + l1_duplicates) > 0 ? 2'(STATUS_DROPPED) : 2'd0);

    // Back to ordered traffic with the bound checked
    random_traffic(40, 0);
    wait_idle(5000);
    check_status_and_clear(0);
  endtask

  // Ring accesses, forwarding, ENABLE and the table base
  task automatic run_ring();
    logic [47:0] table_base;
    logic [47:0] second_base;
    logic [31:0] value;
    logic [31:0] reply;
    logic replied;
    longint start;
    table_base = 48'h0000_0555_0000;
    second_base = 48'h0000_0666_0000;
    write_descriptor(table_base, 10, vec4_descriptor(48'h0000_0A00_0000));
    write_descriptor(table_base, 11, make_descriptor(48'h0000_0B00_0000, 32'd1000, 16'd6, 1, 1, 3));
    write_descriptor(second_base, 10, make_descriptor(48'h0000_0C00_0000, 32'd1000, 16'd4, 0, 3, 4));
    write_descriptor(second_base, 11, make_descriptor(48'h0000_0D00_0000, 32'd1000, 16'd4, 3, 0, 4));
    set_l1(3, 10, 90, 1'b0);
    op_gap_percent = 0;

    // No instruction is taken while ENABLE is clear
    for (int r = 0; r < 4; r++) begin
      ring_check(r);
    end
    push_operation(make_fetch(10, 32'hFFFF_FFFF, 8'd1, 12'd0), consecutive_indices(32'd0, 1));
    ring_write(REGISTER_TABLE_BASE_LO, {table_base[31:6], 6'h3F});
    ring_write(REGISTER_TABLE_BASE_HI, {16'hFFFF, table_base[47:32]});
    wait_cycles(100);
    if (instructions_taken != 0) begin
      fail($sformatf("cycle %0d: an instruction was taken before ENABLE was set", cycle));
    end
    ring_write(REGISTER_CONTROL, 32'hFFFF_FFFF);
    wait_idle(2000);
    if (instructions_taken != 1) begin
      fail($sformatf("cycle %0d: %0d instructions taken after ENABLE, expected 1", cycle, instructions_taken));
    end

    // Every register reads back
    for (int r = 0; r < 4; r++) begin
      ring_check(r);
    end
    ring_check(4);
    ring_check(63);
    for (int r = 4; r < 64; r += 9) begin
      ring_write(r, $urandom());
      ring_check(r);
    end
    ring_write(REGISTER_STATUS, 32'hFFFF_FFFF);
    ring_check(REGISTER_STATUS);

    // Requests for other units and replies pass through
    for (int i = 0; i < 12; i++) begin
      u_ring.access(2'($urandom_range(3)), 6'($urandom()), 8'($urandom_range(255, 1)), $urandom(), reply, replied);
      if (!replied) begin
        fail($sformatf("cycle %0d: forwarded packet %0d did not come back", cycle, i));
      end
    end
    for (int i = 0; i < 4; i++) begin
      u_ring.access(2'($urandom_range(3, 2)), 6'($urandom()), 8'd0, $urandom(), reply, replied);
      if (!replied) begin
        fail($sformatf("cycle %0d: forwarded reply %0d did not come back", cycle, i));
      end
    end

    // A second request before the first one's reply is dropped without a reply
    value = register_model(REGISTER_TABLE_BASE_HI);
    fork
      ring_check(REGISTER_CONTROL);
      u_ring.send_dropped(2'd1, 6'(REGISTER_TABLE_BASE_HI), 8'd0, 32'h0000_ABCD, 1'b0);
    join
    wait_cycles(200);
    ring_check(REGISTER_TABLE_BASE_HI);

    // A packet that arrives while a reply goes out is dropped
    fork
      ring_check(REGISTER_TABLE_BASE_LO);
      u_ring.send_dropped(2'd0, 6'd5, 8'd2, 32'h1234_5678, 1'b1);
    join
    wait_cycles(200);
    ring_check(REGISTER_TABLE_BASE_LO);

    // Fetches with ring traffic alongside
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          wait_queue_below(3);
          if (i % 2 == 0) begin
            push_operation(make_fetch(10, $urandom(), 8'(i), 12'd0), consecutive_indices(32'(32 * i), 1));
          end else begin
            push_operation(make_fetch(11, $urandom(), 8'(i), 12'(2 * i)), consecutive_indices(32'(5 * i), 3));
          end
        end
      end
      begin
        for (int i = 0; i < 10; i++) begin
          ring_check($urandom_range(3));
          u_ring.access(2'd1, 6'd0, 8'd3, $urandom(), reply, replied);
        end
      end
    join
    wait_idle(3000);

    // Clearing ENABLE stops the operand port
    ring_write(REGISTER_CONTROL, 32'd0);
    start = instructions_taken;
    push_operation(make_fetch(10, 32'hFFFF_FFFF, 8'd7, 12'd0), consecutive_indices(32'd3, 1));
    wait_cycles(150);
    if (instructions_taken != start) begin
      fail($sformatf("cycle %0d: an instruction was taken with ENABLE clear", cycle));
    end
    ring_write(REGISTER_CONTROL, 32'd1);
    wait_idle(2000);

    // A new base serves new fills; cached entries stay until an invalidate
    ring_write(REGISTER_TABLE_BASE_LO, {second_base[31:6], 6'd0});
    ring_write(REGISTER_TABLE_BASE_HI, {16'd0, second_base[47:32]});
    ring_check(REGISTER_TABLE_BASE_LO);
    ring_check(REGISTER_TABLE_BASE_HI);
    push_operation(make_fetch(10, 32'hFFFF_FFFF, 8'd20, 12'd0), consecutive_indices(32'd96, 1));
    push_operation(make_fetch(10 + 128, 32'hFFFF_FFFF, 8'd24, 12'd0), consecutive_indices(32'd0, 1));
    push_operation(make_fetch(11, 32'hFFFF_FFFF, 8'd28, 12'd0), consecutive_indices(32'd0, 1));
    push_invalidate();
    push_operation(make_fetch(10, 32'hFFFF_FFFF, 8'd32, 12'd0), consecutive_indices(32'd0, 1));
    push_operation(make_fetch(11, 32'hFFFF_FFFF, 8'd36, 12'd0), consecutive_indices(32'd0, 1));
    wait_idle(3000);

    tag_sweep();
    check_status_and_clear(0);
  endtask

  // Packets that meet a reply on the ring, from a master that breaks its one-access rule
  task automatic run_ring_framing();
    logic [31:0] reply;
    logic replied;
    longint first_edge;
    longint reply_edge;
    longint latency;
    longint latency_min;
    longint latency_max;
    int outcome;
    int forward;
    int forwarded;
    int forwarded_close;
    int dropped;

    // Learn the forwarding delay and the reply's latency
    u_ring.access(2'd0, 6'd9, 8'd1, 32'd0, reply, replied);
    latency_min = NEVER;
    latency_max = 0;
    for (int i = 0; i < 6; i++) begin
      ring_check(REGISTER_CONTROL);
      latency = u_ring.reply_first_edge - u_ring.access_sent_edge;
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
    end
    $display("ring framing: replies are sampled %0d to %0d ring cycles after the request's byte 5", latency_min,
             latency_max);

    // Two packets for other units one idle cycle apart are both forwarded
    fork
      u_ring.access(2'd1, 6'd7, 8'd3, 32'h0BAD_F00D, reply, replied);
      u_ring.send_beside(2'd0, 6'd8, 8'd1, 32'd0, 1'b0, 2, u_ring.FORWARD_ALWAYS, first_edge, outcome);
    join
    $display("ring framing: two packets one idle cycle apart were checked on ring_out");

    // Byte 0 sampled with reply bytes 1 to 5 on ring_out, and at the edge after
    for (int offset = 1; offset <= 6; offset++) begin
      forward = (offset <= 5) ? u_ring.FORWARD_NEVER : u_ring.FORWARD_ALWAYS;
      fork
        ring_check(REGISTER_CONTROL);
        u_ring.send_beside(2'd0, 6'd5, 8'd1, 32'h0, 1'b1, offset, forward, first_edge, outcome);
      join
      if (offset <= 5) begin
        fork
          ring_check(REGISTER_CONTROL);
          u_ring.send_beside(2'd1, 6'(REGISTER_TABLE_BASE_LO), 8'd0, 32'hA5A5_5A40, 1'b1, offset,
                             u_ring.FORWARD_NEVER, first_edge, outcome);
        join
        ring_check(REGISTER_TABLE_BASE_LO);
      end
      $display("ring framing: checked packets sampled %0d ring cycles after the reply's byte 0", offset);
    end

    // Byte 0 sampled at each edge from just after a request until the edge after its reply. The
    // sweep ends there because the master gives up a packet not sent by the end of the access.
    forwarded = 0;
    forwarded_close = 0;
    dropped = 0;
    for (int offset = 2; offset <= int'(latency_min) + 6; offset++) begin
      fork
        ring_check(REGISTER_CONTROL);
        u_ring.send_beside(2'd0, 6'd5, 8'd2, 32'h0, 1'b0, offset, u_ring.FORWARD_FREE, first_edge, outcome);
      join
      reply_edge = u_ring.reply_first_edge;
      if (outcome == u_ring.OUTCOME_FORWARDED && first_edge >= reply_edge && first_edge <= reply_edge + 5) begin
        fail($sformatf("ring edge %0d: a packet sampled during a reply was forwarded (reply byte 0 at ring edge %0d)",
                       first_edge, reply_edge));
      end
      if (outcome != u_ring.OUTCOME_FORWARDED && first_edge > reply_edge + 5) begin
        fail($sformatf("ring edge %0d: a packet sampled after a reply was not forwarded (reply byte 0 at ring edge %0d)",
                       first_edge, reply_edge));
      end
      if (outcome == u_ring.OUTCOME_FORWARDED && first_edge < reply_edge) begin
        forwarded = forwarded + 1;
        if (reply_edge - first_edge <= 10) begin
          forwarded_close = forwarded_close + 1;
        end
      end else if (outcome != u_ring.OUTCOME_FORWARDED) begin
        dropped = dropped + 1;
      end
    end
    $display("ring framing: %0d packets forwarded ahead of a reply (%0d right ahead of it), %0d dropped", forwarded,
             forwarded_close, dropped);
    if (forwarded_close == 0) begin
      fail("ring framing: no packet was forwarded right ahead of a reply");
    end

    // The ring still carries ordinary traffic
    u_ring.access(2'd1, 6'd3, 8'd4, $urandom(), reply, replied);
    ring_check(REGISTER_TABLE_BASE_LO);
  endtask

  // Every tag-array entry under two descriptor indices whose tags are complements, so that each
  // tag bit is stored and compared at both values, and then again after an invalidate. The
  // fetches have no active lane, so only their fills reach the L1.
  task automatic tag_sweep();
    int tag;
    longint misses_before;
    set_l1(2, 2, 100, 1'b0);
    misses_before = covered_misses;
    for (int pass = 0; pass < 3; pass++) begin
      for (int entry = 0; entry < 128; entry++) begin
        tag = (pass == 0) ? entry % 8 : 7 - entry % 8;
        wait_queue_below(4);
        push_operation(make_fetch(128 * tag + entry, 32'd0, 8'(entry), 12'd0), consecutive_indices(32'(entry), 1));
      end
      if (pass == 1) begin
        push_invalidate();
      end
    end
    wait_idle(4000);
    $display("tag sweep: %0d descriptor fills over 128 entries, each tag bit at both values, and after an invalidate",
             covered_misses - misses_before);
  endtask

  // Fetches on descriptors that stay cached, so that fills and the table base play no part
  task automatic cached_traffic(int operations);
    for (int i = 0; i < operations; i++) begin
      wait_queue_below(3);
      if ($urandom_range(1) == 0) begin
        push_operation(make_fetch(pool[0], random_mask(), 8'($urandom()), 12'd0),
                       consecutive_indices(32'($urandom_range(4000)), 1));
      end else begin
        push_random_fetch();
      end
    end
  endtask

  // Core resets alone, mid-traffic and next to each kind of transfer
  task automatic run_core_reset();
    logic [47:0] table_base;
    int discarded_credits;
    int discarded_beats;
    table_base = 48'd0;
    build_pool(12, table_base, 1'b1);
    write_descriptor(table_base, 12, vec4_descriptor(48'h0000_0E00_0000));
    pool.push_front(12);
    configure(table_base);
    op_gap_percent = 10;

    // Mid-traffic, at the minimum length and longer
    for (int round = 0; round < 6; round++) begin
      set_l1(2, 24, 85, round % 2 == 1);
      fork
        random_traffic(24, 3);
        begin
          wait_cycles($urandom_range(260, 40));
          discarded_credits = l1_credits_held;
          discarded_beats = l1_owed_count;
          push_random_fetch();
          if (round % 3 == 2) begin
            // ENABLE written during a long reset lands after it
            fork
              pulse_core_reset(60, random_offset());
              begin
                wait_cycles(12);
                ring_write(REGISTER_CONTROL, 32'd1);
              end
            join
          end else begin
            pulse_core_reset(CORE_RESET_CYCLES, random_offset());
            ring_write(REGISTER_CONTROL, 32'd1);
          end
          wait (first_take_after_reset >= 0);
          $display("core reset %0d: %0d credits and %0d beats discarded by the L1, first instruction taken %0d cycles after the reset ended",
                   round, discarded_credits, discarded_beats, first_take_after_reset);
        end
      join
      wait_idle(6000);
    end

    // Next to each kind of transfer, asserted just after the edge that carries it
    for (int kind = 0; kind < 5; kind++) begin
      set_l1(2, 8, 100, 1'b0);
      fork
        cached_traffic(16);
        begin
          while (!transfers_now[kind]) begin
            @(posedge clk);
            #(0.01);
          end
          #(period_ns * 0.2 - 0.01);
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          #(period_ns * 0.2);
          rst_n = 1'b1;
          // The first instruction after reset is offered at once and waits for ENABLE
          ring_write(REGISTER_CONTROL, 32'd1);
        end
      join
      wait_idle(6000);
      $display("core reset next to transfer kind %0d done at cycle %0d", kind, cycle);
    end
    check_status_and_clear(0);
  endtask

  // Ring resets alone, while the core runs on
  task automatic run_ring_reset();
    logic [47:0] table_base;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] reply;
    logic replied;
    logic [31:0] seen;
    logic write_replied;
    table_base = 48'h0000_0010_0000;
    build_pool(10, table_base, 1'b0);
    configure(table_base);
    set_l1(2, 20, 90, 1'b0);
    op_gap_percent = 10;

    // Warm every pool entry, so that the table base can change under traffic
    foreach (pool[i]) begin
      push_operation(make_fetch(pool[i], 32'hFFFF_FFFF, 8'd0, 12'd0), consecutive_indices(32'd0, 1));
    end
    wait_idle(4000);

    fork
      cached_traffic(200);
      begin
        for (int round = 0; round < 8; round++) begin
          old_value = register_model(REGISTER_TABLE_BASE_LO);
          value = $urandom() & 32'hFFFF_FFC0;
          fork
            u_ring.access(2'd1, 6'(REGISTER_TABLE_BASE_LO), 8'd0, value, reply, write_replied);
            begin
              #(ring_period_ns * real'($urandom_range(30)) + random_ring_offset());
              pulse_ring_reset(RING_RESET_CYCLES, random_ring_offset());
            end
          join
          // Read in the first ring cycle after the reset ends
          ring_read_once_more(REGISTER_TABLE_BASE_LO, seen);
          if (seen != value && seen != old_value) begin
            fail($sformatf("cycle %0d: TABLE_BASE_LO reads %h after a ring reset, expected %h or %h", cycle, seen,
                           old_value, value));
          end
          $display("ring reset %0d at cycle %0d: the write was %0s and %0s", round, cycle,
                   write_replied ? "replied to before the reset" : "abandoned", seen == value ? "landed" : "did not land");
          // Issue the write again, as the master must
          ring_write(REGISTER_TABLE_BASE_LO, value);
          ring_check(REGISTER_TABLE_BASE_LO);
          ring_check(REGISTER_TABLE_BASE_LO);
        end
      end
    join
    wait_idle(6000);
    check_status_and_clear(0);
  endtask

  // Both resets together
  task automatic run_both_resets();
    logic [47:0] table_base;
    logic [31:0] reply;
    logic replied;
    table_base = 48'd0;
    build_pool(12, table_base, 1'b1);
    write_descriptor(table_base, 12, vec4_descriptor(48'h0000_0F00_0000));
    pool.push_front(12);
    configure(table_base);
    op_gap_percent = 10;
    for (int round = 0; round < 6; round++) begin
      set_l1(2, 24, 85, round % 2 == 0);
      fork
        random_traffic(20, 3);
        begin
          wait_cycles($urandom_range(200, 30));
          fork
            u_ring.access(2'd0, 6'(REGISTER_STATUS), 8'd0, 32'd0, reply, replied);
            begin
              wait_cycles($urandom_range(40));
              fork
                begin
                  #(real'($urandom_range(12)) * period_ns);
                  pulse_core_reset(CORE_RESET_CYCLES, random_offset());
                end
                begin
                  #(real'($urandom_range(12)) * period_ns);
                  pulse_ring_reset(RING_RESET_CYCLES, random_ring_offset());
                end
              join
            end
          join
          ring_write(REGISTER_CONTROL, 32'd1);
          $display("both resets %0d done at cycle %0d", round, cycle);
        end
      join
      wait_idle(6000);
      for (int r = 0; r < 4; r++) begin
        ring_check(r);
      end
    end
    check_status_and_clear(0);
  endtask

  // Each reset in each cycle of a ring-to-core transfer
  task automatic run_reset_sweep();
    logic [31:0] reply;
    logic replied;
    logic [31:0] value;
    logic [31:0] seen;
    longint start;
    int transfer_cycles;
    int transfer_ring_cycles;
    int outcome_landed;
    int outcome_cleared;

    configure(48'd0);

    // Length of one write, from its first byte to its reply
    start = cycle;
    ring_write(REGISTER_TABLE_BASE_LO, 32'h0000_1240);
    transfer_cycles = int'(cycle - start);
    transfer_ring_cycles = int'(real'(transfer_cycles) * period_ns / ring_period_ns) + 2;
    $display("reset sweep: one ring write takes %0d core cycles", transfer_cycles);

    // Core reset, one core cycle later each time
    outcome_landed = 0;
    outcome_cleared = 0;
    for (int offset = 0; offset <= transfer_cycles; offset++) begin
      value = $urandom() & 32'hFFFF_FFC0;
      fork
        u_ring.access(2'd1, 6'(REGISTER_TABLE_BASE_LO), 8'd0, value, reply, replied);
        begin
          wait_cycles(offset);
          pulse_core_reset(CORE_RESET_CYCLES, random_offset());
        end
      join
      if (!replied) begin
        fail($sformatf("cycle %0d: write with a core reset %0d cycles in got no reply", cycle, offset));
      end
      ring_read_once_more(REGISTER_TABLE_BASE_LO, seen);
      if (seen == value) begin
        outcome_landed = outcome_landed + 1;
      end else if (seen == 0) begin
        outcome_cleared = outcome_cleared + 1;
      end else begin
        fail($sformatf("cycle %0d: TABLE_BASE_LO reads %h after a core reset %0d cycles into a write of %h", cycle,
                       seen, offset, value));
      end
      // A write repeated later would show in the next round's read
      table_base_model[31:6] = seen[31:6];
    end
    $display("reset sweep: core reset at %0d offsets, write kept %0d times and cleared %0d times", transfer_cycles + 1,
             outcome_landed, outcome_cleared);

    // Ring reset, one ring cycle later each time
    outcome_landed = 0;
    outcome_cleared = 0;
    for (int offset = 0; offset <= transfer_ring_cycles; offset++) begin
      logic [31:0] old_value;
      old_value = register_model(REGISTER_TABLE_BASE_LO);
      value = $urandom() & 32'hFFFF_FFC0;
      fork
        u_ring.access(2'd1, 6'(REGISTER_TABLE_BASE_LO), 8'd0, value, reply, replied);
        begin
          repeat (offset) @(posedge ring_clk);
          pulse_ring_reset(RING_RESET_CYCLES, random_ring_offset());
        end
      join
      ring_read_once_more(REGISTER_TABLE_BASE_LO, seen);
      if (seen == value) begin
        outcome_landed = outcome_landed + 1;
      end else if (seen == old_value) begin
        outcome_cleared = outcome_cleared + 1;
      end else begin
        fail($sformatf("cycle %0d: TABLE_BASE_LO reads %h after a ring reset %0d ring cycles into a write of %h over %h",
                       cycle, seen, offset, value, old_value));
      end
      table_base_model[31:6] = seen[31:6];
    end
    $display("reset sweep: ring reset at %0d offsets, write landed %0d times and not at all %0d times",
             transfer_ring_cycles + 1, outcome_landed, outcome_cleared);

    // Ring reset 0.5 to 3.5 ns after the edge at which the unit samples a write's last byte. The
    // ring side can't raise its request before the next ring edge, and the core, which learns of
    // the reset through its two-flop synchroniser, must have ignored it by then.
    for (int step = 0; step < 4; step++) begin
      logic [31:0] old_value;
      real delay_ns;
      old_value = register_model(REGISTER_TABLE_BASE_LO);
      value = {old_value[31:6] ^ 26'($urandom_range(32'h3FF_FFFF, 1)), 6'd0};
      delay_ns = 0.5 + real'(step);
      fork
        u_ring.access(2'd1, 6'(REGISTER_TABLE_BASE_LO), 8'd0, value, reply, replied);
        begin
          wait (u_ring.access_sent_edge != 0 && u_ring.ring_edge == u_ring.access_sent_edge);
          #(delay_ns);
          ring_rst_n = 1'b0;
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #(random_ring_offset());
          ring_rst_n = 1'b1;
        end
      join
      ring_read_once_more(REGISTER_TABLE_BASE_LO, seen);
      if (seen != old_value) begin
        fail($sformatf("cycle %0d: TABLE_BASE_LO reads %h after a ring reset %.1f ns after the last byte of a write of %h, expected %h",
                       cycle, seen, delay_ns, value, old_value));
      end
      table_base_model[31:6] = seen[31:6];
    end
    $display("reset sweep: ring reset 0.5 to 3.5 ns after the last byte of a write, at 4 offsets");

    read_reset_sweep();

    // Traffic still runs afterwards
    build_pool(6, table_base_model, 1'b1);
    ring_write(REGISTER_CONTROL, 32'd1);
    set_l1(2, 10, 100, 1'b0);
    random_traffic(20, 0);
    wait_idle(4000);
    check_status_and_clear(0);
  endtask

  // Ring reads across a core reset

  localparam logic [31:0] HELD_READ_VALUE = 32'hABCD_EF40;
  localparam int LONG_CORE_RESET_CYCLES = 80;

  logic [31:0] registers_before_reset [4];
  longint replies_seen = 0;
  longint read_replies_in_core_reset = 0;

  function automatic logic core_reset_acting();
    return core_reset_has_acted && cycle >= core_first_low_edge + 2 && cycle < core_end_edge;
  endfunction

  // Keep the registers as they were before the core reset took effect
  always @(posedge clk) begin
    if (!core_reset_acting()) begin
      for (int r = 0; r < 4; r++) begin
        registers_before_reset[r] = register_model(r);
      end
    end
  end

  // Check every read reply that leaves the unit while its core is in reset. Only a read that the
  // core performed before the reset can be answered then, and it carries the value that it read.
  always @(negedge ring_clk) begin
    logic [31:0] expected;
    if (u_ring.replies_received != replies_seen) begin
      replies_seen = u_ring.replies_received;
      if (u_ring.access_kind == 2'd0 && core_reset_acting()) begin
        expected = u_ring.access_register < 4 ? registers_before_reset[u_ring.access_register] : 32'd0;
        read_replies_in_core_reset = read_replies_in_core_reset + 1;
        if (u_ring.access_reply_data != expected) begin
          fail($sformatf("cycle %0d: read of register %0d replied %h during a core reset, expected %h from before it",
                         cycle, u_ring.access_register, u_ring.access_reply_data, expected));
        end
      end
    end
  end

  // Core reset in each core cycle of a read of TABLE_BASE_LO, at the minimum length, and at a
  // length that outlasts the reply over the first half of the read, in which the ring side
  // captures the read data
  task automatic read_reset_sweep();
    logic [31:0] reply;
    logic replied;
    longint sent_cycle;
    int read_cycles;
    int lengths [2];
    int last_offset;
    int kept;
    int cleared;
    longint in_reset_before;

    // Measure one read from its last byte to its reply
    ring_write(REGISTER_TABLE_BASE_LO, HELD_READ_VALUE);
    fork
      ring_check(REGISTER_TABLE_BASE_LO);
      begin
        wait (u_ring.access_sent_edge != 0 && u_ring.ring_edge == u_ring.access_sent_edge);
        sent_cycle = cycle;
      end
    join
    read_cycles = int'(cycle - sent_cycle);
    $display("read reset sweep: a read replies %0d core cycles after its last byte", read_cycles);

    lengths = '{CORE_RESET_CYCLES, LONG_CORE_RESET_CYCLES};
    foreach (lengths[l]) begin
      kept = 0;
      cleared = 0;
      in_reset_before = read_replies_in_core_reset;
      last_offset = lengths[l] == LONG_CORE_RESET_CYCLES ? read_cycles / 2 : read_cycles;
      for (int offset = 0; offset <= last_offset; offset++) begin
        ring_write(REGISTER_TABLE_BASE_LO, HELD_READ_VALUE);
        fork
          u_ring.access(2'd0, 6'(REGISTER_TABLE_BASE_LO), 8'd0, 32'd0, reply, replied);
          begin
            wait (u_ring.access_sent_edge != 0 && u_ring.ring_edge == u_ring.access_sent_edge);
            wait_cycles(offset);
            pulse_core_reset(lengths[l], random_offset());
          end
        join
        if (!replied) begin
          fail($sformatf("cycle %0d: read with a core reset %0d cycles after its last byte got no reply", cycle,
                         offset));
        end else if (reply == HELD_READ_VALUE) begin
          kept = kept + 1;
        end else if (reply == 32'd0) begin
          cleared = cleared + 1;
        end else begin
          fail($sformatf("cycle %0d: read with a core reset %0d cycles after its last byte replied %h, expected %h or 0",
                         cycle, offset, reply, HELD_READ_VALUE));
        end
      end
      $display("read reset sweep: %0d-cycle core reset at %0d offsets, %0d replies carried %h and %0d carried 0, %0d came during the reset",
               lengths[l], last_offset + 1, kept, HELD_READ_VALUE, cleared, read_replies_in_core_reset - in_reset_before);
      if (kept == 0 || cleared == 0) begin
        fail($sformatf("cycle %0d: the %0d-cycle sweep did not reach both sides of the read", cycle, lengths[l]));
      end
      if (lengths[l] == LONG_CORE_RESET_CYCLES && read_replies_in_core_reset == in_reset_before) begin
        fail($sformatf("cycle %0d: no read was answered during a %0d-cycle core reset", cycle, lengths[l]));
      end
    end
  endtask

  // Main

  initial begin
    // Bench state, set explicitly so that a random start changes nothing here
    errors = 0;
    cycle = 0;
    core_first_low_edge = 0;
    core_end_edge = NEVER;
    core_low_before = 1'b0;
    core_reset_has_acted = 1'b0;
    latency_checking = 1'b1;
    return_latency_max = 0;
    issue_checking = 1'b0;
    issue_fetches_checked = 0;
    issue_fetches_excluded = 0;
    writebacks_seen = 0;
    fetches_completed = 0;
    instructions_taken = 0;
    instructions_lost = 0;
    last_progress_edge = 0;
    beat_train = 0;
    first_take_after_reset = 0;
    longest_beat_train = 0;
    ring_replies_before = 0;
    next_fetch_id = 0;
    offered = 1'b0;
    op_gap_percent = 0;
    transfers_now = 0;
    operation_queue.delete();
    first_writeback_edge.delete();
    expectation = new;
    flush_core();
    enable_uncertain = 1'b0;
    written_lines.delete();
    covered_misses = 0;
    covered_invalidates = 0;
    covered_straddles = 0;
    covered_past_count = 0;
    covered_empty = 0;
    covered_requests = 0;
    for (int size = 0; size < 4; size++) begin
      for (int number_type = 0; number_type < 8; number_type++) begin
        covered_format[size][number_type] = 0;
      end
    end

    op_valid = 1'b0;
    op_instr = '0;
    op_index = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    l1_latency_min = 2;
    l1_latency_max = 2;
    l1_ready_percent = 100;
    l1_hold = 1'b0;
    l1_reorder_percent = 0;
    l1_stray_percent = 0;
    l1_duplicate_percent = 0;
    l1_hold_all = 1'b0;
    l1_late_enable = 1'b0;
    l1_late_tag = 0;
    l1_stray_fill = 1'b0;
    l1_credit_delay = 1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // Without +seed, seed from the test name, so that each run has its own ring clock phase
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) begin
        seed = seed * 31 + int'(test_name[i]);
      end
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = 5.0;
    end
    void'($urandom(seed));
    memory_seed = {$urandom(), $urandom()};
    ring_phase_ns = ring_period_ns * (0.05 + 0.9 * real'($urandom_range(999)) / 1000.0);
    max_cycles = 200000;
    $display("run %0s: seed %0d, clk %.3f ns, ring_clk %.3f ns with phase %.3f ns", test_name, seed, period_ns,
             ring_period_ns, ring_phase_ns);

    power_up(test_name == "core_reset" || test_name == "ring_reset" || test_name == "both_resets");

    case (test_name)
      "workload": run_workload();
      "long_latency": run_long_latency();
      "random": run_random(1'b0);
      "random_hold": run_random(1'b1);
      "streams": run_streams();
      "errors": run_errors();
      "ring": begin
        run_ring();
        run_ring_framing();
      end
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "reset_sweep": run_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(4000);
    if (l1_credits_held != 0 || l1_owed_count != 0) begin
      fail($sformatf("end of run: the L1 holds %0d credits and owes %0d beats", l1_credits_held, l1_owed_count));
    end
    finish_run();
  end

endmodule
