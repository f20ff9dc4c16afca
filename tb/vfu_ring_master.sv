// Configuration ring master, with ring_out looped back
`timescale 1ns/1ps
module vfu_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  import geyser_vfu_reference::*;

  localparam int REPLY_TIMEOUT = 150;

  longint ring_edge;
  longint reset_first_low_edge;
  longint reset_end_edge;
  logic reset_low_before;
  logic reset_has_acted;

  // Transmit side
  logic [7:0] transmit_bytes [6];
  logic transmit_requested;
  logic transmit_expected;
  logic transmit_active;
  int transmit_position;
  int idle_edges;

  // Access in flight
  logic access_busy;
  logic access_for_unit;
  logic [1:0] access_kind;
  logic [5:0] access_register;
  logic access_done;
  logic access_replied;
  logic [31:0] access_reply_data;
  longint access_sent_edge;

  // Forwarded bytes still to come out, by the ring edge at which the unit sampled them. The
  // delay is learned from the first forwarded byte and then held to, because a unit can't
  // decide on byte 0 before it has seen the hops byte behind it.
  typedef struct {
    longint     sampled_edge;
    logic [7:0] data;
    logic       optional;
  } forward_t;

  localparam int FORWARD_DELAY_LIMIT = 4;

  forward_t expected_forward [$];
  int forward_delay;

  // Packet assembly on ring_out
  logic [7:0] packet [6];
  int packet_length;
  longint packet_first_edge;
  longint reply_first_edge;
  int out_valid_run;

  // A packet sent beside an access at a chosen edge, by a master that breaks its one-access rule
  localparam int FORWARD_NEVER = 0;
  localparam int FORWARD_FREE = 1;
  localparam int FORWARD_ALWAYS = 2;

  localparam int OUTCOME_PENDING = 0;
  localparam int OUTCOME_FORWARDED = 1;
  localparam int OUTCOME_DROPPED = 2;

  longint transmit_edge;
  logic transmit_after_reply;
  int transmit_reply_offset;
  int transmit_copy;
  longint transmit_first_edge;
  int optional_outcome;

  longint replies_received;
  longint packets_forwarded;

  initial begin
    ring_edge = 0;
    reset_first_low_edge = 0;
    reset_end_edge = 0;
    reset_low_before = 1'b0;
    reset_has_acted = 1'b0;
    transmit_requested = 1'b0;
    transmit_expected = 1'b1;
    transmit_active = 1'b0;
    transmit_position = 0;
    idle_edges = 0;
    access_busy = 1'b0;
    access_for_unit = 1'b0;
    access_kind = 0;
    access_register = 0;
    access_done = 1'b0;
    access_replied = 1'b0;
    access_reply_data = 0;
    access_sent_edge = 0;
    packet_length = 0;
    packet_first_edge = 0;
    reply_first_edge = 0;
    out_valid_run = 0;
    transmit_edge = 0;
    transmit_after_reply = 1'b0;
    transmit_reply_offset = 0;
    transmit_copy = FORWARD_NEVER;
    transmit_first_edge = 0;
    optional_outcome = OUTCOME_PENDING;
    replies_received = 0;
    packets_forwarded = 0;
    forward_delay = 0;
    expected_forward.delete();
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  end

  task automatic check_reply();
    logic [1:0] kind;
    logic [31:0] data;
    kind = packet[0][7:6];
    data = {packet[5], packet[4], packet[3], packet[2]};
    if (!access_busy || !access_for_unit || access_done) begin
      fail($sformatf("ring edge %0d: unexpected packet %h %h %h %h %h %h on ring_out", ring_edge,
                     packet[0], packet[1], packet[2], packet[3], packet[4], packet[5]));
      return;
    end
    if (kind != access_kind + 2'd2 || packet[0][5:0] != access_register) begin
      fail($sformatf("ring edge %0d: reply header %h, expected kind %0d register %0d", ring_edge, packet[0],
                     access_kind + 2'd2, access_register));
    end
    if (access_kind == 2'd1 && data != 0) begin
      fail($sformatf("ring edge %0d: write reply carries data %h, expected zero", ring_edge, data));
    end
    access_reply_data = data;
    reply_first_edge = packet_first_edge;
    access_replied = 1'b1;
    access_done = 1'b1;
    replies_received = replies_received + 1;
  endtask

  always @(posedge ring_clk) begin
    logic held;

    ring_edge = ring_edge + 1;

    // Track the ring reset from the sampled pin
    if (!ring_rst_n) begin
      // Abandon the access in flight; one asked for during the reset waits for its end
      if (!reset_low_before) begin
        reset_first_low_edge = ring_edge;
        reset_end_edge = 64'h7FFF_FFFF_FFFF_FFFF;
        if (access_busy && !access_done) begin
          access_replied = 1'b0;
          access_done = 1'b1;
        end
      end
      if (ring_edge == reset_first_low_edge + 2) begin
        reset_has_acted = 1'b1;
      end
      expected_forward.delete();
      packet_length = 0;
    end else if (reset_low_before) begin
      reset_end_edge = ring_edge + 2;
    end
    reset_low_before = !ring_rst_n;

    // ring_out comes from a register, so it is low from the edge after the reset takes effect
    held = reset_has_acted && ring_edge >= reset_first_low_edge + 3 && ring_edge < reset_end_edge;
    if (held && ring_out_valid) begin
      fail($sformatf("ring edge %0d: ring_out_valid high while the ring is in reset", ring_edge));
    end

    // Check the idle cycle between packets on ring_out
    out_valid_run = ring_out_valid ? out_valid_run + 1 : 0;
    if (reset_has_acted && out_valid_run == 7) begin
      fail($sformatf("ring edge %0d: ring_out_valid high for 7 cycles, with no idle cycle between two packets",
                     ring_edge));
    end

    // Check what comes out of the unit
    if (reset_has_acted && ring_rst_n && ring_edge >= reset_end_edge) begin
      if (forward_delay == 0 && expected_forward.size() > 0 && ring_out_valid
          && ring_edge > expected_forward[0].sampled_edge) begin
        forward_delay = int'(ring_edge - expected_forward[0].sampled_edge);
        $display("ring: packets are forwarded %0d ring cycles after the unit samples them", forward_delay);
      end
      if (expected_forward.size() > 0 && forward_delay == 0
          && ring_edge > expected_forward[0].sampled_edge + longint'(FORWARD_DELAY_LIMIT)) begin
        fail($sformatf("ring edge %0d: packet not forwarded within %0d ring cycles", ring_edge, FORWARD_DELAY_LIMIT));
        expected_forward.delete();
      end

      // Settle a packet that may be forwarded or dropped at its byte 0
      if (expected_forward.size() > 0 && expected_forward[0].optional && forward_delay != 0
          && ring_edge == expected_forward[0].sampled_edge + longint'(forward_delay)) begin
        if (ring_out_valid && ring_out_data == expected_forward[0].data && packet_length == 0) begin
          foreach (expected_forward[i]) begin
            expected_forward[i].optional = 1'b0;
          end
          transmit_copy = FORWARD_ALWAYS;
          optional_outcome = OUTCOME_FORWARDED;
        end else begin
          expected_forward.delete();
          transmit_copy = FORWARD_NEVER;
          optional_outcome = OUTCOME_DROPPED;
        end
      end
      if (expected_forward.size() > 0 && forward_delay != 0
          && ring_edge == expected_forward[0].sampled_edge + longint'(forward_delay)) begin
        if (!ring_out_valid || ring_out_data != expected_forward[0].data) begin
          fail($sformatf("ring edge %0d: forwarded byte %0s%h, expected %h", ring_edge, ring_out_valid ? "" : "(not valid) ",
                         ring_out_data, expected_forward[0].data));
        end
        void'(expected_forward.pop_front());
        if (packet_length != 0) begin
          fail($sformatf("ring edge %0d: forwarded packet interleaved with a reply", ring_edge));
          packet_length = 0;
        end
        if (expected_forward.size() == 0) begin
          packets_forwarded = packets_forwarded + 1;
        end
      end else if (ring_out_valid) begin
        if (packet_length == 0) begin
          packet_first_edge = ring_edge;
          if (transmit_after_reply && access_busy && access_for_unit && !access_done) begin
            transmit_edge = ring_edge + longint'(transmit_reply_offset);
            transmit_after_reply = 1'b0;
          end
        end
        packet[packet_length] = ring_out_data;
        packet_length = packet_length + 1;
        if (packet_length == 6) begin
          check_reply();
          packet_length = 0;
        end
      end else if (packet_length != 0) begin
        fail($sformatf("ring edge %0d: packet on ring_out cut after %0d bytes", ring_edge, packet_length));
        packet_length = 0;
      end
    end

    // Time out an access whose reply never comes
    if (access_busy && !access_done && access_for_unit && access_sent_edge != 0
        && ring_edge > access_sent_edge + longint'(REPLY_TIMEOUT)) begin
      fail($sformatf("ring edge %0d: no reply to the ring access to register %0d sent at ring edge %0d", ring_edge,
                     access_register, access_sent_edge));
      access_replied = 1'b0;
      access_done = 1'b1;
    end

    // Drive the next byte
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'($urandom());
      transmit_active = 1'b0;
      transmit_position = 0;
      idle_edges = 0;
    end else if (transmit_active) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= transmit_bytes[transmit_position];
      if (transmit_copy != FORWARD_NEVER || (!access_for_unit && transmit_expected)) begin
        if (transmit_position == 1 && transmit_bytes[0][7:6] < 2) begin
          expected_forward.push_back('{sampled_edge: ring_edge + 1, data: transmit_bytes[1] - 8'd1,
                                       optional: transmit_copy == FORWARD_FREE});
        end else begin
          expected_forward.push_back('{sampled_edge: ring_edge + 1, data: transmit_bytes[transmit_position],
                                       optional: transmit_copy == FORWARD_FREE});
        end
      end
      transmit_position = transmit_position + 1;
      if (transmit_position == 6) begin
        transmit_active = 1'b0;
        if (transmit_expected) begin
          access_sent_edge = ring_edge + 1;
        end
      end
      idle_edges = 0;
    end else if (transmit_requested && idle_edges >= 1 && reset_has_acted && ring_edge + 1 >= reset_end_edge
                 && !transmit_after_reply && (transmit_edge == 0 || ring_edge + 1 == transmit_edge)) begin
      transmit_requested = 1'b0;
      transmit_active = 1'b1;
      transmit_edge = 0;
      transmit_first_edge = ring_edge + 1;
      ring_in_valid <= 1'b1;
      ring_in_data <= transmit_bytes[0];
      if (transmit_copy != FORWARD_NEVER || (!access_for_unit && transmit_expected)) begin
        expected_forward.push_back('{sampled_edge: ring_edge + 1, data: transmit_bytes[0],
                                     optional: transmit_copy == FORWARD_FREE});
      end
      transmit_position = 1;
      idle_edges = 0;
    end else begin
      if (transmit_requested && transmit_edge != 0 && ring_edge + 1 >= transmit_edge) begin
        fail($sformatf("ring edge %0d: the packet to be sampled at ring edge %0d could not be sent", ring_edge,
                       transmit_edge));
        transmit_requested = 1'b0;
        transmit_edge = 0;
      end
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'($urandom());
      idle_edges = idle_edges + 1;
    end

    // A forwarded packet is done once its last byte has come back
    if (access_busy && !access_for_unit && !access_done && !transmit_active && !transmit_requested
        && expected_forward.size() == 0 && access_sent_edge != 0) begin
      access_replied = 1'b1;
      access_done = 1'b1;
    end
  end

  // One access: a request for this unit (hops 0) waits for its reply, any other packet for its forwarded copy
  task automatic access(input logic [1:0] kind, input logic [5:0] register_number, input logic [7:0] hops,
                        input logic [31:0] data, output logic [31:0] reply_data, output logic replied);
    while (access_busy) begin
      @(posedge ring_clk);
    end
    access_busy = 1'b1;
    transmit_expected = 1'b1;
    access_kind = kind;
    access_register = register_number;
    access_for_unit = (kind < 2) && (hops == 0);
    access_done = 1'b0;
    access_replied = 1'b0;
    access_sent_edge = 0;
    transmit_bytes[0] = {kind, register_number};
    transmit_bytes[1] = hops;
    transmit_bytes[2] = data[7:0];
    transmit_bytes[3] = data[15:8];
    transmit_bytes[4] = data[23:16];
    transmit_bytes[5] = data[31:24];
    transmit_requested = 1'b1;
    while (!access_done) begin
      @(posedge ring_clk);
    end
    transmit_requested = 1'b0;
    reply_data = access_reply_data;
    replied = access_replied;
    access_busy = 1'b0;
  endtask

  // A packet that the unit must drop: sent behind an access for this unit, either once that
  // access's request has gone out or once its reply has started to come out
  task automatic send_dropped(input logic [1:0] kind, input logic [5:0] register_number, input logic [7:0] hops,
                              input logic [31:0] data, input logic during_reply);
    @(posedge ring_clk);
    while (!access_done && (!access_busy || access_sent_edge == 0 || (during_reply && packet_length == 0))) begin
      @(posedge ring_clk);
    end
    if (access_done) begin
      fail($sformatf("ring edge %0d: the access ended before a packet could be sent behind it", ring_edge));
      return;
    end
    transmit_expected = 1'b0;
    transmit_bytes[0] = {kind, register_number};
    transmit_bytes[1] = hops;
    transmit_bytes[2] = data[7:0];
    transmit_bytes[3] = data[15:8];
    transmit_bytes[4] = data[23:16];
    transmit_bytes[5] = data[31:24];
    transmit_requested = 1'b1;
    while (transmit_requested || transmit_active) begin
      @(posedge ring_clk);
    end
  endtask

  // A packet sent beside an access. The unit samples its byte 0 offset edges after the reply's
  // byte 0 is sampled back here (after_reply), or else offset edges after the unit sampled the
  // request's byte 5. forward says whether the packet must be dropped, may be forwarded or must
  // be forwarded, and outcome tells which happened to one that may be forwarded.
  task automatic send_beside(input logic [1:0] kind, input logic [5:0] register_number, input logic [7:0] hops,
                             input logic [31:0] data, input logic after_reply, input int offset, input int forward,
                             output longint first_edge, output int outcome);
    @(posedge ring_clk);
    while (!access_done && (!access_busy || access_sent_edge == 0)) begin
      @(posedge ring_clk);
    end
    first_edge = 0;
    outcome = OUTCOME_PENDING;
    if (access_done || forward_delay == 0) begin
      fail($sformatf("ring edge %0d: no access in flight with a known forwarding delay to send a packet beside",
                     ring_edge));
      return;
    end
    transmit_expected = 1'b0;
    transmit_copy = forward;
    optional_outcome = OUTCOME_PENDING;
    transmit_bytes[0] = {kind, register_number};
    transmit_bytes[1] = hops;
    transmit_bytes[2] = data[7:0];
    transmit_bytes[3] = data[15:8];
    transmit_bytes[4] = data[23:16];
    transmit_bytes[5] = data[31:24];
    if (after_reply) begin
      transmit_reply_offset = offset;
      transmit_after_reply = 1'b1;
    end else begin
      transmit_edge = access_sent_edge + longint'(offset);
    end
    transmit_requested = 1'b1;
    while (transmit_requested || transmit_active) begin
      @(posedge ring_clk);
      if (transmit_after_reply && access_done) begin
        fail($sformatf("ring edge %0d: the access ended before its reply was seen", ring_edge));
        transmit_after_reply = 1'b0;
        transmit_requested = 1'b0;
      end
    end
    first_edge = transmit_first_edge;
    transmit_copy = FORWARD_NEVER;

    // Wait for the forwarded copy, whose bytes are checked as they come
    repeat (forward_delay + 8) @(posedge ring_clk);
    outcome = optional_outcome;
  endtask

endmodule
