// Merge crossbar
module vfu_merge_crossbar
  import vfu_pkg::*;
(
  input  logic [511:0]                                       beat,
  input  logic [MERGE_WIDTH-1:0][BEAT_DWORDS/MERGE_WIDTH-1:0] select,
  output logic [MERGE_WIDTH-1:0][31:0]                       dwords
);

  localparam int CHOICES = BEAT_DWORDS / MERGE_WIDTH;

  logic [BEAT_DWORDS-1:0][31:0] source;

  assign source = beat;

  // Port j picks one of the beat dwords j, j + MERGE_WIDTH, j + 2 * MERGE_WIDTH
  // and so on
  for (genvar j = 0; j < MERGE_WIDTH; j++) begin : g_port
    logic [CHOICES-1:0][31:0] candidates;

    for (genvar q = 0; q < CHOICES; q++) begin : g_choice
      assign candidates[q] = source[q*MERGE_WIDTH + j];
    end

    vfu_onehot_mux #(
      .WIDTH (32),
      .COUNT (CHOICES)
    ) u_pick (
      .data   (candidates),
      .select (select[j]),
      .result (dwords[j])
    );
  end

endmodule
