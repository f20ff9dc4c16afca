// Descriptor cache
module vfu_descriptor_cache (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fill,
  input  logic [6:0]   fill_entry,
  input  logic [3:0]   fill_quarter,
  input  logic [511:0] fill_line,
  input  logic         lookup,
  input  logic [6:0]   lookup_entry,
  input  logic         capture,
  output logic [102:0] descriptor
);

  logic [3:0][127:0] fill_quarters;
  logic [127:0]      fill_descriptor;
  logic              enable;
  logic [6:0]        address;
  logic [63:0]       read_low;
  logic              capture_clk;

  // Bits 127:103 are reserved and never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       read_high;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pick the entry's 16 bytes out of the fill line
  assign fill_quarters = fill_line;

  vfu_onehot_mux #(
    .WIDTH (128),
    .COUNT (4)
  ) u_fill_pick (
    .data   (fill_quarters),
    .select (fill_quarter),
    .result (fill_descriptor)
  );

  // Share the macro port between fill and lookup
  assign enable = fill | lookup;
  assign address = fill ? fill_entry : lookup_entry;

  vfu_sram_128x64 u_low (
    .clk        (clk),
    .enable     (enable),
    .write      (fill),
    .address    (address),
    .write_data (fill_descriptor[63:0]),
    .read_data  (read_low)
  );

  vfu_sram_128x64 u_high (
    .clk        (clk),
    .enable     (enable),
    .write      (fill),
    .address    (address),
    .write_data (fill_descriptor[127:64]),
    .read_data  (read_high)
  );

  // Register the lookup result
  vfu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    descriptor <= {read_high[38:0], read_low};
  end

endmodule
