// Half to single precision
module vfu_half_float (
  input  logic [15:0] half,
  input  logic [8:0]  normalized,
  input  logic [3:0]  shift,
  output logic [31:0] single
);

  logic       sign;
  logic [4:0] exponent;
  logic [9:0] fraction;
  logic [7:0] subnormal_exponent;

  assign sign = half[15];
  assign exponent = half[14:10];
  assign fraction = half[9:0];

  // A subnormal fraction arrives normalized, its leading one dropped
  assign subnormal_exponent = 8'd112 - {4'b0, shift};

  // Rebias, and quieten a NaN
  assign single = (exponent == 5'h1F) ? {sign, 8'hFF, |fraction, fraction[8:0], 13'b0}
                : (exponent != 5'h00) ? {sign, {3'b0, exponent} + 8'd112, fraction, 13'b0}
                : (fraction != 10'b0) ? {sign, subnormal_exponent, normalized, 14'b0}
                : {sign, 31'b0};

endmodule
