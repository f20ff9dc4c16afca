// Return queue
module vfu_return_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [511:0] beat,
  input  logic         write,
  input  logic [6:0]   write_slot,
  input  logic         read,
  input  logic [6:0]   read_slot,
  input  logic         bypass,
  input  logic [2:0]   merge_source,
  output logic [511:0] merge_data
);

  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [2:0][511:0] source_data;
  logic              bypass_clk;
  logic [511:0]      bypass_beat;
  logic [511:0]      merge_next;
  logic              merge_clk;

  // Two banks by slot parity, each a low and a high macro
  for (genvar b = 0; b < 2; b++) begin : g_bank
    localparam logic PARITY = (b == 1);

    logic       enable;
    logic [5:0] row;

    assign bank_write[b] = write & (write_slot[0] == PARITY);
    assign bank_read[b] = read & (read_slot[0] == PARITY);
    assign enable = bank_write[b] | bank_read[b];

    // Give the write the row when both fall in one bank
    assign row = bank_write[b] ? write_slot[6:1] : read_slot[6:1];

    vfu_sram_64x256 u_low (
      .clk        (clk),
      .enable     (enable),
      .write      (bank_write[b]),
      .address    (row),
      .write_data (beat[255:0]),
      .read_data  (source_data[b][255:0])
    );

    vfu_sram_64x256 u_high (
      .clk        (clk),
      .enable     (enable),
      .write      (bank_write[b]),
      .address    (row),
      .write_data (beat[511:256]),
      .read_data  (source_data[b][511:256])
    );
  end

  // Hold a bypassed beat for one cycle, level with the macro read
  vfu_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass | reset),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_beat <= beat;
  end

  assign source_data[2] = bypass_beat;

  // Register the merge input from bank 0, bank 1 or the bypass
  vfu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((|merge_source) | reset),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  vfu_onehot_mux #(
    .WIDTH (512),
    .COUNT (3)
  ) u_source (
    .data   (source_data),
    .select (merge_source),
    .result (merge_next)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= merge_next;
  end

endmodule
