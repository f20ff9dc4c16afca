// Leading-zero normalization
module vfu_normalize (
  input  logic [15:0] value,
  output logic [15:0] normalized,
  output logic [3:0]  shift
);

  logic [3:1]      nibble_zero;
  logic [3:0][1:0] nibble_count;
  logic [15:0]     shifted8;
  logic [15:0]     shifted4;
  logic [15:0]     shifted2;

  // Count the leading zeros of each nibble
  for (genvar i = 0; i < 4; i++) begin : g_nibble
    logic [3:1] bits;

    assign bits = value[4*i+1 +: 3];
    assign nibble_count[i] = {~bits[3] & ~bits[2], ~bits[3] & (bits[2] | ~bits[1])};

    if (i > 0) begin : g_zero
      assign nibble_zero[i] = ~|value[4*i +: 4];
    end
  end

  // Find the first nibble that holds a one, then the zeros within it
  assign shift[3] = nibble_zero[3] & nibble_zero[2];
  assign shift[2] = nibble_zero[3] & (~nibble_zero[2] | nibble_zero[1]);
  assign shift[1:0] = nibble_count[~shift[3:2]];

  // Shift left by the count
  assign shifted8 = shift[3] ? {value[7:0], 8'b0} : value;
  assign shifted4 = shift[2] ? {shifted8[11:0], 4'b0} : shifted8;
  assign shifted2 = shift[1] ? {shifted4[13:0], 2'b0} : shifted4;
  assign normalized = shift[0] ? {shifted2[14:0], 1'b0} : shifted2;

endmodule
