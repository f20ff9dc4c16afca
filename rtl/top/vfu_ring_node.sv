// Configuration ring node
module vfu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        start,
  output logic        start_write,
  output logic [5:0]  start_register,
  output logic [31:0] start_data,
  input  logic        done,
  input  logic [31:0] done_data
);

  logic        gap_seen;
  logic        in_valid;
  logic [7:0]  in_data;
  logic [2:0]  in_index;
  logic        reply_at_sample;

  logic        packet_forward;
  logic        packet_request;
  logic        taking;
  logic        pending;
  logic        reply_ready;
  logic        sending;
  logic        reply_out;
  logic [2:0]  reply_index;
  logic [31:0] reply_data;

  logic        first_byte;
  logic        addressed;
  logic        replying;
  logic        busy;
  logic        forward_now;
  logic        take_now;
  logic        start_send;
  logic [2:0]  send_index;
  logic [5:0][7:0] reply_bytes;
  logic [7:0]  reply_byte;

  // Register the input and count the byte position. A packet already under
  // way when the ring reset ends is ignored.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      gap_seen <= !ring_in_valid;
      in_valid <= 1'b0;
      in_data <= '0;
      in_index <= '0;
      reply_at_sample <= 1'b0;
    end else begin
      gap_seen <= gap_seen | !ring_in_valid;
      in_valid <= ring_in_valid & gap_seen;
      in_data <= ring_in_data;
      reply_at_sample <= reply_out;
      if (!in_valid) begin
        in_index <= '0;
      end else if (in_index != 3'd7) begin
        in_index <= in_index + 3'd1;
      end
    end
  end

  // Decide at byte 0, with the hops byte still at the pins. A request with
  // hops 0 is for this unit.
  assign first_byte = in_valid & (in_index == 3'd0);
  assign addressed = !in_data[7] & ring_in_valid & (ring_in_data == 8'd0);

  // Drop a packet if ring_out held a reply byte when its byte 0 was sampled,
  // or holds one now. The decision is made an edge after that sample, so both
  // terms are needed to cover every byte of the reply.
  assign replying = reply_out | reply_at_sample;
  assign busy = taking | pending | reply_ready | replying;

  // A packet that arrives while a reply goes out is dropped, and so is a
  // request for this unit before its previous reply has gone
  assign forward_now = first_byte ? (!replying & !addressed) : (in_valid & packet_forward);
  assign take_now = first_byte ? (addressed & !busy) : (in_valid & taking);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      packet_forward <= 1'b0;
      packet_request <= 1'b0;
    end else if (first_byte) begin
      packet_forward <= !replying & !addressed;
      packet_request <= !in_data[7];
    end
  end

  // Capture a request for this unit and start the access at its last byte
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      taking <= 1'b0;
      pending <= 1'b0;
      start <= 1'b0;
      start_write <= 1'b0;
      start_register <= '0;
      start_data <= '0;
    end else begin
      start <= 1'b0;
      if (take_now) begin
        case (in_index)
          3'd0: begin
            taking <= 1'b1;
            start_write <= in_data[6];
            start_register <= in_data[5:0];
          end
          3'd2: start_data[7:0] <= in_data;
          3'd3: start_data[15:8] <= in_data;
          3'd4: start_data[23:16] <= in_data;
          3'd5: begin
            start_data[31:24] <= in_data;
            taking <= 1'b0;
            pending <= 1'b1;
            start <= 1'b1;
          end
          default: ;
        endcase
      end else if (taking) begin
        taking <= 1'b0;
      end
      if (done) begin
        pending <= 1'b0;
      end
    end
  end

  // Send the reply once the handshake is idle, no packet is passing and
  // ring_out has been idle for a cycle, so a forwarded packet keeps its gap
  assign start_send = reply_ready & !in_valid & !ring_out_valid;
  assign send_index = sending ? reply_index : 3'd0;

  assign reply_bytes = {reply_data, 8'd0, 1'b1, start_write, start_register};
  assign reply_byte = reply_bytes[send_index];

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reply_ready <= 1'b0;
      reply_data <= '0;
      sending <= 1'b0;
      reply_index <= '0;
    end else begin
      if (done) begin
        reply_ready <= 1'b1;
        reply_data <= start_write ? 32'd0 : done_data;
      end
      if (start_send) begin
        sending <= 1'b1;
        reply_index <= 3'd1;
      end else if (sending) begin
        reply_index <= reply_index + 3'd1;
        if (reply_index == 3'd5) begin
          sending <= 1'b0;
          reply_ready <= 1'b0;
        end
      end
    end
  end

  // Register the output
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      reply_out <= 1'b0;
    end else if (forward_now) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= (packet_request && in_index == 3'd1) ? in_data - 8'd1 : in_data;
      reply_out <= 1'b0;
    end else if (start_send || sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= reply_byte;
      reply_out <= 1'b1;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      reply_out <= 1'b0;
    end
  end

endmodule
