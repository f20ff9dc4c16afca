// Log-depth incrementer
module vfu_increment #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  input  logic             carry_in,
  output logic [WIDTH-1:0] result
);

  function automatic int levels_for(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(WIDTH - 1);

  logic [LEVELS:0][WIDTH-2:0] ones;

  // Find, for each bit, whether it and every bit below it are ones
  assign ones[0] = value[WIDTH-2:0];

  for (genvar s = 1; s <= LEVELS; s++) begin : g_level
    localparam int SPAN = 1 << (s - 1);

    for (genvar i = 0; i < WIDTH - 1; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign ones[s][i] = ones[s-1][i] & ones[s-1][i-SPAN];
      end else begin : g_pass
        assign ones[s][i] = ones[s-1][i];
      end
    end
  end

  // Flip each bit that the carry reaches
  assign result[0] = value[0] ^ carry_in;

  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    assign result[i] = value[i] ^ (carry_in & ones[LEVELS][i-1]);
  end

endmodule
