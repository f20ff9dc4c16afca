// Ring to core handshake
module vfu_ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        start,
  input  logic        start_write,
  input  logic [5:0]  start_register,
  input  logic [31:0] start_data,
  output logic        done,
  output logic [31:0] done_data,

  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_reset_core,
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_register,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  logic        request;
  logic        releasing;
  logic        hold_write;
  logic [5:0]  hold_register;
  logic [31:0] hold_data;
  logic        acknowledge_ring;

  logic        request_core;
  logic        request_live;
  logic        acknowledge;
  logic [31:0] read_hold;

  // Hold the access and raise the request
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
      releasing <= 1'b0;
      done <= 1'b0;
      hold_write <= 1'b0;
      hold_register <= '0;
      hold_data <= '0;
      done_data <= '0;
    end else begin
      done <= 1'b0;
      if (start && !request && !releasing) begin
        request <= 1'b1;
        hold_write <= start_write;
        hold_register <= start_register;
        hold_data <= start_data;
      end
      if (request && acknowledge_ring) begin
        request <= 1'b0;
        releasing <= 1'b1;
        done_data <= read_hold;
      end
      if (releasing && !acknowledge_ring) begin
        releasing <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  vfu_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // Take the request in the core unless either domain is in reset
  vfu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign request_live = request_core & !ring_reset_core;
  assign access = request_live & !acknowledge & !core_reset;

  // The ring side holds these stable while its request is high
  assign access_write = hold_write;
  assign access_register = hold_register;
  assign access_data = hold_data;

  // Keep the acknowledge and the read data through a core reset, because the ring side may
  // still capture the data behind an acknowledge that it has already synchronised. The
  // acknowledge falls with the request, or when the ring domain is in reset.
  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge <= 1'b1;
      read_hold <= read_data;
    end else if (!request_live) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
