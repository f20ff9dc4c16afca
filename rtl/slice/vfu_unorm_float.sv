// Normalized integer to single precision
module vfu_unorm_float (
  input  logic [15:0] magnitude,
  input  logic [15:0] normalized,
  input  logic [3:0]  shift,
  input  logic [7:0]  width,
  output logic [30:0] single
);

  // Width bits 0 to 3 select the unsigned fields, 4 to 7 the magnitudes of
  // the signed ones, one bit shorter
  function automatic int field_bits(input int code);
    case (code)
      0: field_bits = 8;
      1: field_bits = 16;
      2: field_bits = 10;
      3: field_bits = 2;
      4: field_bits = 7;
      5: field_bits = 15;
      6: field_bits = 9;
      default: field_bits = 1;
    endcase
  endfunction

  logic [7:0][23:0] pattern;
  logic [7:0][15:0] full_scale;
  logic [7:0][7:0]  top_exponent;
  logic [23:0]      stream;
  logic [15:0]      scale;
  logic [7:0]       base_exponent;
  logic [7:0]       exponent;
  logic [15:0]      rounded_low;
  logic             zero;
  logic             one;

  // The quotient x / (2^n - 1) is the n bits of x repeated after the binary
  // point, so the normalized field repeated gives the significand directly.
  // Any n bits in a row of it hold a zero unless x is full scale, so the
  // rounding carry stays within the low 16 mantissa bits and no tie occurs.
  for (genvar w = 0; w < 8; w++) begin : g_width
    localparam int BITS = field_bits(w);
    localparam logic [16:0] FULL_SCALE = (17'd1 << BITS) - 17'd1;
    localparam logic [7:0] TOP_EXPONENT = 8'(142 - BITS);

    for (genvar j = 1; j <= 24; j++) begin : g_bit
      assign pattern[w][24-j] = normalized[15 - (j % BITS)];
    end

    assign full_scale[w] = FULL_SCALE[15:0];
    assign top_exponent[w] = TOP_EXPONENT;
  end

  vfu_onehot_mux #(
    .WIDTH (24),
    .COUNT (8)
  ) u_stream (
    .data   (pattern),
    .select (width),
    .result (stream)
  );

  vfu_onehot_mux #(
    .WIDTH (16),
    .COUNT (8)
  ) u_scale (
    .data   (full_scale),
    .select (width),
    .result (scale)
  );

  vfu_onehot_mux #(
    .WIDTH (8),
    .COUNT (8)
  ) u_exponent (
    .data   (top_exponent),
    .select (width),
    .result (base_exponent)
  );

  assign exponent = base_exponent - {4'b0, shift};

  // Round to nearest on the guard bit
  vfu_increment #(
    .WIDTH (16)
  ) u_round (
    .value    (stream[16:1]),
    .carry_in (stream[0]),
    .result   (rounded_low)
  );

  // Give zero and full scale exactly, and the most negative signed code too
  assign zero = magnitude == 16'b0;
  assign one = magnitude >= scale;

  assign single = zero ? '0 : one ? {8'd127, 23'b0} : {exponent, stream[23:17], rounded_low};

endmodule
