// Reset synchronisers
module vfu_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_reset,
  output logic slice_rst_n,
  output logic ring_reset,
  output logic ring_reset_core
);

  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic ring_rst_n_core;
  logic slice_reset_stage;

  // Synchronise the core reset on both edges
  vfu_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;

  // Pipeline the reset to the slices
  always_ff @(posedge clk) begin
    slice_reset_stage <= core_reset;
    slice_rst_n <= ~slice_reset_stage;
  end

  // Synchronise the ring reset in its own domain
  vfu_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign ring_reset = ~ring_rst_n_sync;

  // Tell the core that the ring domain is in reset
  vfu_sync u_ring_core_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_core)
  );

  assign ring_reset_core = ~ring_rst_n_core;

endmodule
